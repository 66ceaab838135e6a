# I/O placement check

This run decided the pin plan. `syn/io_check_top.v` has exactly the
top-level ports of `doc/interface.rst`, instantiates `rtl/wrasse_io.v` and
loops each receive link back to the transmitter through `cdc_fifo`. It was
placed and routed with the committed `syn/wrasse.lpf`, so every primitive of
the clock and I/O units had to find a legal site with the chosen balls.

Command, from the repository root (yosys 0.69, nextpnr-ecp5 0.11.1):

```
tb/io/run.sh io-check
```

which runs

```
yosys -p "read_verilog <rtl/wrasse_io.v, clock_reset.v, lvds_rx_phy.v, lvds_tx_phy.v,
          rgmii_phy.v, cdc_*.v> syn/io_check_top.v;
          synth_ecp5 -nowidelut -top io_check_top -json io_check.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf syn/wrasse.lpf \
    --json io_check.json --textcfg io_check.config --report report.json \
    --placer static --seed 1
python3 tb/io/io_check.py build/io/io-check
```

## Cause and fix

The first attempt followed the plan, with receive link B in bank 3. Packing
stopped:

```
Info: Promoted 'shell.receive_a.eclk' to bank 2 ECLK0.
Info: Promoted 'shell.receive_b.eclk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The right side has two CLKDIVF, and the routing graph lets CLKDIV0 take only
ECLK0 of bank 2 or 3 and CLKDIV1 only ECLK1. nextpnr gives the first edge
clock of each bank ECLK0, so both links asked for CLKDIV0. With both links in
bank 2 the second one gets ECLK1, which is how the pin plan now stands.

An earlier trial of the transmit path tied the unused CLK1 of ECLKBRIDGECS
to 0, and nextpnr stopped with `Unable to route edge clock source
'$PACKER_GND_NET' to pin 'br.CLK1' using dedicated routing`. CLK1 is now
left open.

| Run | Receive link B | Result |
|---|---|---|
| plan | bank 3, PCLKT3_0 (L19) | packing fails on CLKDIV0 |
| committed | bank 2, PCLKT2_1 (J19) | placed, routed, every clock met |

## Result of the committed plan

```
Info: Promoted 'shell.transmit.eclk' to bank 7 ECLK1.
Info: Promoted 'shell.transmit.eclk' to bank 6 ECLK1.
Info: Promoted 'shell.receive_a.eclk' to bank 2 ECLK0.
Info: Promoted 'shell.receive_b.eclk' to bank 2 ECLK1.
Info:     Derived frequency constraint of 125.0 MHz for net shell.clk_eth90
Info:     Derived frequency constraint of 240.0 MHz for net shell.eclk_tx
Info: 	          TRELLIS_IO:      37/    365    10%
Info: 	                DCCA:       9/     56    16%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      18/    224     8%
Info: 	            SIOLOGIC:      11/    141     7%
Info: 	             CLKDIVF:       3/      4    75%
Info: 	           ECLKSYNCB:       3/     10    30%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: Program finished normally.
```

The 18 IOLOGIC hold 8 IDDRX2F with their input delays and 10 ODDRX2F, and
the 11 SIOLOGIC the 5 IDDRX1F and 6 ODDRX1F of RGMII. The bitstream text
shows PLL A at PLL0_UL and PLL B at PLL0_LL (CLKFB_DIV word 47, CLKOP_DIV
word 2), DEL_VALUE 21 on all eight receive pairs and DIFFRESISTOR 100 on all
ten LVDS inputs. `io_check.py` also compares each port's placed site with
its ball in the LPF and finds all 37 in place.

## Input delays stepped from the fabric

The receive pairs first used DELAYG, whose delay is fixed in the bitstream.
They now use DELAYF, and each link's receiver drives LOADN, MOVE and
DIRECTION of every pair from clk_rx logic (LOADN from the domain reset, MOVE
and DIRECTION from registers). `io_check_top.v` drives them the same way,
from registers fed by the received nibbles, so that none is a constant. We
reran the check on the RTL of affd389, which made the change, with the same
command and the committed LPF. It placed and routed, and every clock was
met:

```
Info: IOLOGIC component shell.receive_a.lane[0].delay connected to PIO Bel X126/Y29/PIOA
Info: IOLOGIC component shell.receive_b.lane[3].delay connected to PIO Bel X126/Y20/PIOC
Info:              IOLOGIC:      18/    224     8%
io-check: 37 ports on their balls, every primitive placed, routed, every clock met
```

In the synthesized netlist LOADN of all eight DELAYF comes from a LUT and
MOVE and DIRECTION from flip-flops. The bitstream text shows
`IOLOGICx.LOADNMUX LOADN` on the eight receive pairs, which `io_check.py`
now requires. It failed as it must on a copy of the text with those eight
lines changed to a constant.

| Run | Receive delays | Result |
|---|---|---|
| committed plan | DELAYG, 21 taps | placed, routed, every clock met |
| affd389 | DELAYF, 21 taps after LOADN, fabric-driven controls | placed, routed, every clock met |

Routed frequencies, seed 1 (the third column is a third above each clock),
first with DELAYG and then at affd389:

| Clock | Target | Third above | Routed Fmax, DELAYG | Routed Fmax, DELAYF |
|---|---|---|---|---|
| clk_dp | 125 MHz | 167 MHz | 458.3 MHz | 502.0 MHz |
| clk_eth | 125 MHz | 167 MHz | 200.6 MHz | 217.9 MHz |
| clk_upd | 90 MHz | 120 MHz | 459.4 MHz | 469.7 MHz |
| clk_tx | 120 MHz | 160 MHz | 174.3 MHz | 185.1 MHz |
| clk_rx_a | 120 MHz | 160 MHz | 205.2 MHz | 240.1 MHz |
| clk_rx_b | 120 MHz | 160 MHz | 188.9 MHz | 213.1 MHz |
| clk_rgmii_rx | 125 MHz | 167 MHz | 217.7 MHz | 242.1 MHz |

The worst paths are in the loopback FIFOs of the check design, not in the
I/O units. `io_check.py` was also run on a copy of the log whose clk_tx line
reads FAIL, and it failed as it must.

## Not checked

- nextpnr does not time the pins. Setup and hold of the 480 Mb/s links at
  the IDDRX2F, the delay setting that centres the eye, the skew of the
  transmit pairs and the RGMII budgets need board figures and are open.
- nextpnr does not time the fabric paths into LOADN, MOVE and DIRECTION.
  They are level or slow controls (MOVE is a one-cycle pulse with seven idle
  cycles after it), so we did not constrain them.
- The DELAYF stepping was simulated with our own model of the primitive
  (tb/io, tb_io_delay) and never run on hardware.
- The units were not timed out of context. They are bound to pins, edge
  clocks and PLLs, which `--out-of-context` removes, so this full run with
  the real LPF stands in for it.
- One seed only. Cross-domain paths are reported by nextpnr but not
  constrained, and their bound by script is not part of this run.
- No bitstream was packed and nothing ran on hardware.
