wrasse-srs
==========

Sounding-reference channel estimator for a 32-antenna massive-MIMO radio, on
an LFE5U-85F, speed grade 8, CABGA381. It takes 32 antennas x 768 tones over
two LVDS links, keeps a forgetting-factor covariance per user for 64 users,
tracks four eigenvectors per user, projects every LS estimate on the
previous basis and sends the result over two LVDS links. The host reaches
registers, tables and statistics over RGMII Ethernet with a UDP protocol.

Test command: `make -j8 ci`

CI installs numpy, pytest and docutils with pip and expects yosys,
nextpnr-ecp5, ecppack, verilator and iverilog on the path. It lints the RTL,
checks the pin plan and the documents, runs the model tests, every unit
testbench and the short top-level cases (smoke, faults, resets, four-state
check), synthesizes the whole design, packs it for the device, tests the
sign-off scripts and runs the planted-fault check. A clean clone passed in 7 min 12 s on this machine at
commit d7b08ce (runs/ci).

Documents
---------

| Document | Contents |
|---|---|
| doc/spec.rst | rates and sizing, resources, chain parameters, resets and mode changes, numeric formats, unit interfaces |
| doc/interface.rst | ports, link format, registers, host protocol, concurrent access |
| doc/pins.rst | pin and bank plan, generated from the Trellis database by syn/pinplan.py |
| doc/clocks.rst | PLL settings, edge clocks, crossings, reset tree |
| doc/timing.rst | interface budgets and the routed crossing list |
| doc/floorplan.rst | where the units sit |
| doc/design_review.rst | review findings, fixes and the tests that cover them |

Targets
-------

| Target | What it runs |
|---|---|
| make ci | everything CI runs |
| make lint, lpf-check, doc-check | Verilator lint, pin plan check, document check |
| make model-test | model unit tests (pytest) |
| make experiment | NMSE experiment at 768 tones |
| make vectors | vector writer for the testbenches |
| make unit | every unit testbench (tb/*/run.sh) |
| make sim | short top-level cases |
| make sim-more, sim-full | lock, clock-loss, power, transmit-full, skipped-update and basis-loss cases; the 768-tone run of 40 symbols |
| make sim-netlist | smoke case on the synthesized netlist |
| make synth, pack-check | Yosys synthesis, nextpnr packing |
| make signoff-test | self-test of the timing, crossing and placement scripts |
| make pnr, seeds, bit | full place and route, one seed or four, bitstream (syn/flow.sh has the recorded flow) |
| make planted | planted-fault check of tests/planted/table.tsv |

Status
------

Figures name the run and the commit they come from.

| Requirement | Result | Run |
|---|---|---|
| Projected NMSE at least 6 dB below LS at occasion 20, 0 dB SNR | met: 9.00 dB below (fixed -8.99 dB, LS 0.01 dB) | runs/model-experiment, a686e27, repeated at 21d855d |
| Fixed point within 0.3 dB of floating point | met: 0.001 dB at occasion 20, 0.002 dB at most after a 30 dB drop | same |
| RTL matches the bit-exact model on every output word | met in every top-level case, 768-tone run of 40 symbols included | runs/top-sim, 77ed8f8 |
| Estimates out within 20 us | met: 3.00 to 4.85 us in every case | runs/top-sim, 77ed8f8 |
| Relock within 100 us without the host | met: at most 1,649 link cycles (13.7 us) | runs/top-sim, 0813c7c |
| Basis committed before the user's next sounding | met: 9,903 clk_upd cycles per update, 13,239 worst case, budget 18,000 | runs/top-sim, runs/upd-ooc |
| Line coverage of the testbench at least 90% | met: 94.0% | runs/top-sim, 205d2d4 |
| Smoke test on the synthesized netlist | met | runs/netlist-sim, 4af001d |
| No unknown control output after reset (Icarus) | met | runs/top-sim, 205d2d4 |
| 154 block RAMs, 80 multipliers, 47,000 LUTs | met: 153 DP16KD, 75 MULT18X18D, 37,667 LUT4 equivalents (LUT4 plus two per CCU2C) | runs/pnr-full, run 2 (9fd5798) |
| Every clock met after place and route, hold too | not met: clk_dp 89.2 MHz of 125 at best; hold met | runs/pnr-full, run 3 (45273e1) |
| Every crossing within its routed bound | met: 97 crossings on every routed seed | runs/pnr-full, runs 2 and 3 |
| Planted faults caught | 4 of 4, and the check passes without a fault | runs/ci, d7b08ce |

Known issues
------------

Every miss, failing check, unbuilt part and known weakness is listed here.

1. Timing is not closed. clk_dp fails on every seed that finished routing:
   82.5 MHz against 125 MHz at commit 9fd5798 (runs/pnr-full, run 2, seed 2)
   and 87.4 and 89.2 MHz at commit 45273e1 (run 3, seeds 3 and 4). At
   45273e1 the worst path starts at the receive FIFO's block RAM output
   (4.26 ns clock-to-output) and runs through the merge's pairing logic in
   the same cycle, 11.4 ns in all. A register between the FIFO head and the
   merge is the fix, not yet made. clk_tx failed at 89.2 MHz in run 2 on
   rst_tx crossing the die into the transmit FIFO's RAM enable; it passes in
   run 3 (142.3 and 134.0 MHz), and the FIFO's read side has since been taken
   off its own reset (commit 8d13498), which no full run has seen yet. Every
   other clock passes, hold is met on every clock (0.317 to 0.361 ns, from
   the SDF without clock skew) and all 97 crossings are within their bounds.
2. Out of context, two units do not hold the margin of a third above
   clk_dp (167 MHz), although both clear 125 MHz. The covariance
   accumulator reaches 167.8, 165.7, 160.2 and 144.2 MHz on seeds 1 to 4
   (runs/cov-ooc), limited by the multiplier with its routing in and out,
   because yosys does not use the MULT18X18D's internal registers. The
   projection reaches 163.2 and 161.8 MHz on seeds 1 and 2 (runs/proj-ooc),
   limited by the rounding of the basis-queue words.
3. Routing does not finish on most seeds. router1 finished 4 of 14 seed
   runs. The others stalled with arcs still unrouted at 70 to 73% slice use,
   and router2 stalled on the same placements, so the congestion comes from
   the placement. The release rule of the committed seed and one of three
   others is not met.
4. Ethernet is on the top side (banks 0 and 1), not the bottom side the
   board asks for. Bank 8 holds only 13 configuration balls, the flash takes
   3 of them, and the remaining 10 cannot take the 15 Ethernet signals or
   RXC (doc/pins.rst). It stays listed until the board accepts it.
5. Both receive links are in bank 2, where the plan had link B in bank 3.
   nextpnr 0.11.1 gives each bank's first edge clock ECLK0, and the two
   right-side dividers each serve one index, so bank 3 does not route
   (runs/io-check).
6. The loop filter settings of PLL B are ecppll's defaults for another VCO
   and are not tuned (doc/clocks.rst).
7. DELAYG is fixed at build time (21 taps). The receiver register 0x00001
   holds a tap value but drives nothing.
8. After a lost clock returns, its domain runs two cycles before its reset
   asserts, because every reset asserts synchronously.
9. The residual-energy output is not built.
10. The interface timing budgets rest on assumed board figures (doc/timing.rst)
   and nextpnr does not time the pins. The RGMII receive budget holds only
   if the RXC insertion delay, which nextpnr does not model, is within
   +-0.8 ns, and the receive DELAYG setting awaits a board measurement.
11. The netlist run is zero-delay and covers the smoke case only.
12. The projection ignores a full transmit FIFO. In operation the FIFO
    cannot fill (135 of 1,024 at most in the full run), but no test fills it.
13. A register request accepted in the cycle before its source resets can
    still execute at the destination, with its answer dropped. The contract
    allows it.
14. Basis frames queued at a clk_dp or clk_tx reset may be lost.
15. The UDP checksum of host requests is not checked.
16. The model assumes every update completes before the user's next
    symbol. Skipped updates (engine busy) are counted in the RTL but not
    modelled, and no test fills the basis queue or skips an update.
17. A register access in the first cycle after a soft reset is not reached
    by the top-level bench, because the host port serves one request at a
    time. The first access lands 117 to 163 cycles after release. The unit
    benches (tb/eth, tb/cdc) do test the first cycle.
