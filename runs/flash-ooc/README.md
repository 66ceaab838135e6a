# Flash port out of context

We time `flash_port` alone at 167 MHz, a third above clk_eth, with
`runs/flash-ooc/run.sh SEED`, which `make ooc` calls for seeds 1 to 4. It
synthesizes the unit with `synth_ecp5 -nowidelut` and places and routes it
with

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 167 --seed <1..4> --json flash_port.json --report report.json
```

The unit's clock is its `clk` port, which is clk_eth in the design. The
figures below are from `python3 tools/ooc.py run --units flash_port --jobs 2`
at 6a44de9 (yosys 0.69, nextpnr-ecp5 0.11.1).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 186.08 | 5.37 ns, `ram_address` through the buffer read into `shift` |
| 2 | 181.85 | 5.50 ns, the same |
| 3 | 198.29 | 5.04 ns, the same |
| 4 | 189.65 | 5.27 ns, the same |

Every seed meets 167 MHz. The worst path is the program's word load, from
the registered buffer address through the LUT RAM, its two levels of bank
multiplexer and the shift register's load select:

```
Info:   clk-to-q  0.40  0.40 Source ram_address_TRELLIS_FF_Q_4.Q
Info:      logic  0.18  1.88 Source lanes[1].bytes.0.5$DPRAM_COMB2.F
Info:      logic  0.18  2.99 Source lanes[1].bytes.0.5_DO_1_LUT4_B.F
Info:      logic  0.18  5.38 Source flash_miso_LUT4_A_Z_LUT4_D_Z_LUT4_Z_5.F
Info:      setup  0.00  5.50 Source shift_TRELLIS_FF_Q_30.DI
```

## Resources

| Cell | Count |
|---|---|
| LUT4 | 493 |
| CCU2C | 35 |
| LUT4 equivalents (LUT4 + 2 x CCU2C) | 563 |
| TRELLIS_FF | 230 |
| TRELLIS_DPR16X4 (LUT RAM, counted apart) | 32 |
| DP16KD, MULT18X18D | 0, 0 |

The budget is under 600 LUT4 equivalents, so 37 remain. nextpnr packs the
unit into 777 TRELLIS_COMB and 32 TRELLIS_RAMW. The page buffer is four byte
lanes of 64 entries, 32 TRELLIS_DPR16X4 of 16 x 4 bits, and its 64-entry
depth costs a 4:1 bank multiplexer on each of the 32 read bits, about 96
LUT4 of the 493.

## LUT RAM against one block RAM

We also synthesized, without simulating it, a variant that holds the buffer
in one 64 x 32 memory with byte enables and a registered read. It maps to
one DP16KD, 412 LUT4 and 308 TRELLIS_FF, 81 LUT4 fewer than the LUT RAM
port, and it frees the 32 TRELLIS_DPR16X4, which nextpnr counts as 192 of
its LUT4s (128 of LUT RAM and 64 of RAM write ports). In LUTs the block RAM
is therefore the smaller buffer. The LUT RAM is kept because the design
already uses 154 of the 208 DP16KD, exactly the requirements' 154 block
RAMs, and one more would exceed that figure, while the LUT RAM takes about
0.3% of the device's LUTs against 0.5% of its block RAMs for one DP16KD.
The buffer has since moved into one DP16KD (below).

## Page buffer in one block RAM

At ba0a95f the buffer is one 64 x 32 memory with a write enable per byte
lane, which yosys maps to one DP16KD. The memory carries `no_rw_check`.
Without it yosys emulates read-first behaviour with a delayed write and a
bypass, which is where the 78 extra flip-flops of the variant above came
from. The only read and write of one word in the same cycle is a host read
during a read command, whose result the specification leaves open.

The first version used the block's read data directly and failed every
seed (`runs/flash-ooc/run.sh 1` to `4`, not committed):

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 164.39 | 6.08 ns, block output into `bus_rdata` |
| 2 | 161.71 | 6.18 ns, block output through the load select into `shift` |
| 3 | 159.13 | 6.28 ns, the same |
| 4 | 156.37 | 6.40 ns, the same |

```
Info:   clk-to-q  4.26  4.26 Source buffer.0.0.DOB10
Info:      setup  0.00  6.39 Source shift_TRELLIS_FF_Q_19.DI
ERROR: Max frequency for clock 'clk': 156.37 MHz (FAIL at 167.00 MHz)
```

Without its output register the block takes 4.26 ns of the 5.99 ns period
from clock to data, which leaves no room for three levels of load select.
The read data is now registered again in the fabric, so a word arrives two
cycles after its address. The bit engine takes the read address at cycle 30
of a byte with the next byte's index, so a program still loads its word at
the first edge of the byte. A host buffer read is answered one cycle later
than before, two when it meets the bit engine's address cycle. The write
address needs no register, because it is the byte index during a transfer
and the bus address otherwise.

The four seeds at ba0a95f, run four at a time:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 194.40 | 5.14 ns, `step` through the program decode into the clock enable of `shift` |
| 2 | 189.57 | 5.27 ns, the same |
| 3 | 186.50 | 5.36 ns, the same |
| 4 | 197.01 | 5.08 ns, block output into `ram_data` |

The unit alone, LUT RAM at 6e8adf9 (the RTL of 6a44de9) against the block
RAM at ba0a95f:

| Cell | LUT RAM | Block RAM |
|---|---|---|
| LUT4 | 493 | 381 |
| CCU2C | 35 | 35 |
| LUT4 equivalents | 563 | 451 |
| TRELLIS_FF | 230 | 257 |
| TRELLIS_DPR16X4 | 32 | 0 |
| DP16KD, MULT18X18D | 0, 0 | 1, 0 |
| TRELLIS_COMB after packing | 777 | 473 |

`make synth` at ba0a95f against the same yosys command with the flash port
of 6e8adf9, and `nextpnr-ecp5 --pack-only` on each netlist:

| Cell | 6e8adf9 | ba0a95f | Change |
|---|---|---|---|
| LUT4 | 29,648 | 29,587 | -61 |
| CCU2C | 5,592 | 5,603 | +11 |
| LUT4 equivalents | 40,832 | 40,793 | -39 |
| TRELLIS_FF | 29,816 | 29,843 | +27 |
| TRELLIS_DPR16X4 | 1,123 | 1,091 | -32 |
| DP16KD | 154 | 155 | +1 |
| MULT18X18D | 78 | 78 | 0 |
| nextpnr total LUT4s | 47,570 | 47,339 | -231 |

The port keeps its 35 CCU2C alone, so the 11 more in the whole design come
from units that did not change, and the saving in LUT4 is about half of the
unit's own 112. We did not trace either difference. The design now takes
155 of the 208 DP16KD, one above the requirements' 154.

The development bench (tb/flash_dev) used to count the port's internal
wait flag, which every buffer read now raises. It counts the reads that
take longer than an idle buffer read instead: 17 of 512 during a program.
With the hold on the bit engine's address cycle removed from the port, the
bench failed with 16 wrong words and no held read.

## Whole design

`make synth` at 06aa60e against the same command on the RTL of 027a936
(release 1.2), both at TONES = 768. The packed counts are from
`nextpnr-ecp5 --pack-only` on each netlist.

| Cell | 027a936 | 06aa60e | Growth |
|---|---|---|---|
| LUT4 | 29,160 | 29,672 | 512 |
| CCU2C | 5,571 | 5,600 | 29 |
| LUT4 equivalents | 40,302 | 40,872 | 570 |
| TRELLIS_FF | 29,580 | 29,810 | 230 |
| TRELLIS_DPR16X4 | 1,091 | 1,123 | 32 |
| DP16KD | 154 | 154 | 0 |
| MULT18X18D | 78 | 78 | 0 |
| nextpnr total LUT4s | 46,848 | 47,610 | 762 |

The growth is close to the unit's own 563 LUT4 equivalents. The rest is
the answer selection in `eth_port`, which adds about 15 LUT4 to that unit
alone, and synthesis noise in units that did not change: the CCU2C counts
of cov_top, link_tx and eth_rx_parse moved by -4, -10 and +8 between the
two netlists. By nextpnr's count
the image is 47,610 LUT4s with the flash port and 46,848 without it,
against the requirements' estimate of 47,000 for the units they list.

## Failed first placement

The first version, not committed, failed seed 1 at 149.81 MHz:

```
Info:   clk-to-q  0.40  0.40 Source byte_last_TRELLIS_FF_Q_1.Q
Info:      logic  0.33  2.56 Source $nextpnr_CCU2C_3$CCU2_COMB0.F
ERROR: Max frequency for clock 'clk': 149.81 MHz (FAIL at 167.00 MHz)
```

The path ran from the byte count through the page compare (a carry chain)
and the refusal selection into the clock enables of the outcome registers
and the command counter, 6.68 ns in seven levels. The refusal is now
registered in a check step and acted on in the next cycle, which adds one
cycle to every command and takes the compare off those paths.

## I/O registers

In the full-device placement the fabric flop that sampled MISO sat far from
its ball (V2), and the routed pad-to-register delay was about 8 ns on every
seed, against the 3.5 ns the flash budget assumed:

```
unclassified crossing <async> -> clk_eth: flash_miso$tr_io (pin) to flash.in_progress_TRELLIS_FF_Q/DI, 8.260 ns
```

At 0752517 MISO is sampled in an IFS1P3DX and chip select and MOSI leave an
OFS1P3BX and an OFS1P3DX, all three in the balls' I/O cells. The shift
register takes the sample one edge later, at the first edge of the next
bit and as chip select rises after the last one, and a read writes its
byte and steps its index one cycle later. The pins and the bus answer
cycle for cycle as before: the development bench printed the same 23,556
changes of chip select, MOSI, SCK, MISO and the bus outputs on the RTL of
496f937 and of 0752517.

Out of context the I/O registers have no ball, and nextpnr stops with
`Failed to pack flipflop 'mosi_register' with 'syn_useioff' set into
IOLOGIC`. `run.sh` therefore adds `setattr -unset syn_useioff t:TRELLIS_FF`
after `synth_ecp5`, which leaves the three registers in the fabric, and gave
the same figures again when run by the committed script:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 197.01 | 5.08 ns, block output into `ram_data` |
| 2 | 196.23 | 5.10 ns, the same |
| 3 | 194.51 | 5.14 ns, `step` through the program decode into `shift` |
| 4 | 195.47 | 5.12 ns, the same |

The packing was checked on a wrapper, not committed, that places
`flash_port` with its three balls constrained as in syn/wrasse.lpf and the
bus driven from one input ball. nextpnr places and routes it at 197.24 MHz
against 125 MHz (seed 1) and reports:

```
Info: IOLOGIC component flash.mosi_register connected to PIO Bel X11/Y95/PIOB
Info: IOLOGIC component flash.miso_register connected to PIO Bel X11/Y95/PIOA
Info: IOLOGIC component flash.cs_register connected to PIO Bel X15/Y95/PIOA
```

The unit alone (`synth_ecp5 -nowidelut`), 496f937 against 0752517:

| Cell | 496f937 | 0752517 |
|---|---|---|
| LUT4 | 381 | 371 |
| CCU2C | 35 | 35 |
| TRELLIS_FF (with the I/O registers) | 257 | 258 |
| DP16KD | 1 | 1 |

The fabric keeps 255 flip-flops. It loses the two pin flops and bit 31 of
the shift register, whose value MOSI takes straight from its source, and
gains the flag that marks a byte's last bit in the shift register.

## Pins launched from fabric flops

The first release attempt failed clk_eth on every seed on the I/O register
enables (runs/pnr-full, run 16), so at 15a279d each output register takes
its value from a fabric flop, SCK passes a second flop, and the pins follow
the engine by a cycle. The unit alone gives 373 LUT4, 35 CCU2C, 263
flip-flops and one DP16KD, and `run.sh` on seeds 1 to 4 gives 188.47,
195.69, 197.01 and 197.16 MHz against 167.

## Not checked here

The unit was not placed with the rest of the design, and nextpnr does not
time SCK from its flop through USRMCLK to the MCLK ball, whose budget is
derived in the timing note. The whole design was not placed with the I/O
registers either. The block's result for a read and a write of one word in the
same cycle was not simulated on the netlist.
