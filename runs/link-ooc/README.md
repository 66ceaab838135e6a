# Link receive and transmit out of context

We time link_rx and link_tx alone at 160 MHz, a third above the 120 MHz of clk_rx and clk_tx, with `bash runs/link-ooc/run.sh SEED`. The same script also places the two wrappers that own the FIFOs, link_rx_fifo and link_tx_fifo, with the link clock at 160 MHz and clk_dp at 167 MHz. Products go to build/link/ooc/seed-SEED/. For each unit it runs:

```
yosys -p "read_verilog rtl/link_rx.v rtl/crc32_d16.v; synth_ecp5 -nowidelut -top link_rx -json link_rx.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 160 --seed SEED --json link_rx.json
```

The wrappers take `--pre-pack` with a two-line script of `ctx.addClock` calls in place of `--freq`. The script exits non-zero if any unit misses its clock.

## Results

Seeds 1 and 2 of the committed RTL, with cdc_fifo as of the commit that registers its Gray decode:

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | Link clock Fmax, seed 1 / 2 (MHz) | clk_dp Fmax, seed 1 / 2 (MHz) |
|---|---|---|---|---|---|
| link_rx | 1,299 | 703 | 0 | 199.8 / 202.3 | |
| link_tx | 859 | 371 | 0 | 182.4 / 185.5 | |
| link_rx_fifo | 1,476 | 832 | 2 | 203.3 / 168.9 | 182.1 / 175.1 |
| link_tx_fifo | 1,308 | 859 | 3 | 171.5 / 176.9 | 215.7 / 195.7 |

link_tx_fifo also uses one TRELLIS_RAMW for the 16-entry close queue. Per link, the plan allows 1,800 LUTs and 2 EBR for receive and 1,200 LUTs and 3 EBR for transmit. Receive is inside its estimate and transmit is 9% over it, counting carry cells and the three crossings.

## Timing closure

Both units started at about 149 MHz. Every step below added registers or moved a decision a cycle earlier, and the link testbench (tb/link/run.sh) was rerun after each one.

| Step | Worst path after the step | link_rx (MHz) | link_tx (MHz) |
|---|---|---|---|
| First routed version | link_rx: group check through lock loss into a counter enable. link_tx: 10-bit position compare and the C0 CRC step in the word mux | 147.4 | 149.2 |
| Counter events registered. C0 and C1 put in at a new output register | link_rx: FIFO level adder and compare into the write enable | 158.7 | 173.0 |
| FIFO room as bit tests on the level | link_tx, once link_fetch and the start flags were added: frame source mux through the close queue pop | 172.0 | 149.4 |
| Entry strobes, frame end and start decisions set a cycle ahead in link_tx | link_rx: 10-bit position compares in the frame state | 174.5 | 175.6 |
| Position flags in link_rx, training slot flag in link_tx | link_rx: hunt spacing compare into the frame state | 181.3 | 189.2 |
| Hunt spacing flags, FIFO level registered before the room test | link_rx: frame state into the FIFO write enable (5.00 ns). link_tx: position compare into the state register (5.48 ns) | 199.8 | 182.4 |

The figures are from seed 1. Routing takes 0.5 to 1.0 ns per logic level, and the figures move by about 10 MHz from one run to the next.

## The wrappers

Before the crossing modules registered their Gray decode, every wrapper path that missed its clock ran inside cdc_fifo, from a synchronized pointer through the decode and the level subtraction to the EBR address or clock enable:

```
clk-to-q  0.40  0.40 samples.sync_wr_gray.sync
setup     0.26  7.70 samples.storage.0.0.CEB
```

The wrappers then reached 130 to 153 MHz. With the decode registered they pass on both seeds, and the worst wrapper path is our own again (link_tx_fifo, 5.83 ns from the fetch count to the second fetch register). Two changes on our side had already taken our logic off the crossing paths:

- link_rx registers the FIFO level as it comes and compares it a cycle later, adding back the writes of the last three cycles, so room is never overstated.
- link_fetch keeps two entries after each transmit FIFO, so the transmitter reads flops rather than the EBR output register (4.26 ns clock-to-out), and the refill does not wait on the transmitter's pop.

## Input delay control and datapath resets

At affd389 the receiver steps the DELAYF of each pair from its own register (doc/interface.rst), which adds a target, an applied tap, a 3-bit hold counter, MOVE and DIRECTION per pair, 76 flops in all. In the same change we took the domain reset off the receiver's datapath registers: the bit histories and pattern flags of the four pairs, the aligned word and its decoded flags, the candidate alignment, the header words, the CRC, the first half of a sample and the read data. The FIFO write data keeps its reset, because it feeds the FIFO memory.

Final netlists, `link_rx` and `link_rx_fifo`, with the same commands as above. FF with LSR counts every flop whose LSR pin is used, so it also holds flops whose constant loads yosys maps to LSR (the read-data default and the CRC preset).

| Unit | RTL | Link clock Fmax, seed 1 / 2 (MHz) | clk_dp Fmax, seed 1 / 2 (MHz) | TRELLIS_FF | FF with LSR | LUT4 | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|---|
| link_rx | d297fe1 | 199.84 / 184.20 | | 703 | 696 | 1,021 | 118 | 0 |
| link_rx | affd389 | 192.38 / 186.95 | | 772 | 508 | 1,121 | 162 | 0 |
| link_rx_fifo | d297fe1 | 183.89 / 198.85 | 174.25 / 179.05 | 832 | 747 | 1,120 | 148 | 2 |
| link_rx_fifo | affd389 | 181.72 / 191.46 | 181.88 / 177.94 | 901 | 559 | 1,178 | 192 | 2 |

Both still hold 160 MHz on clk_rx and 167 MHz on clk_dp. The worst receive paths after the change are our own frame decisions (seed 1, `link_rx` alone: frame state into the FIFO write data enable, 5.20 ns; `link_rx_fifo`: aligned word through the CRC step, 5.50 ns). The tap control is not on them.

The transmit wrapper `link_tx_fifo` misses 160 MHz on clk_tx in these runs, at 153.96 MHz on seed 1 and 154.39 MHz on seed 2, with the fetch count into the second fetch register of the basis queue (6.49 ns). Its RTL did not change here, and d297fe1 gives the same 153.96 and 154.39 MHz, so the figures of 171.5 and 176.9 MHz in the table above come from an older transmit RTL.

## Not checked

- The crossings are not constrained here. nextpnr reports 1.1 to 1.8 ns between the domains, and the bound against the destination period belongs to the full-chip check.
- Seeds 3 and 4 were not run, for the receive change either.
- These are out-of-context figures. Placement beside the rest of the design will lengthen routes, so the 14 to 26% margin of the two units alone is the figure to watch in the full build.
