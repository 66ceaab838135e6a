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
testbench and the short top-level cases (smoke, faults, resets,
firstaccess, checksum, delay and the four-state check), synthesizes the
whole design, packs it for the device, tests the sign-off and release
scripts and runs the planted-fault check. A clean clone passed in 12 min
1 s on this machine with no other jobs running, at commit 273211e
(runs/ci).

Release 1.0
-----------

Release 1.0 is commit 67a32a4. `make release` passed on it from a clean
clone in 38 min 33 s (runs/release): synthesis, place and route of seeds
1 to 4 with their timing, hold, crossing and placement reports, the
bitstream of the committed seed 3, the CI cases and the other top-level
cases, the 768-tone run of 2 users x 20 occasions at the minimum spacing,
the smoke case on the synthesized netlist, the Icarus four-state run and
line coverage. The summary it wrote is runs/release/summary.md. Later
commits change run records and documents, and three verification parts
but no RTL: the first-access probe of the top-level testbench, which no
longer takes its reference from the code under test (2e91e94,
runs/top-sim), the release summary's handling of report problem lines
(c5d7f91), and the removal of the unused DELAYG model (273211e). CI
passed on them (runs/ci).

Documents
---------

| Document | Contents |
|---|---|
| doc/spec.rst | rates and sizing, resources, chain parameters, resets and mode changes, update outcomes, numeric formats, unit interfaces |
| doc/interface.rst | ports, link format, registers, host protocol, cut symbols and transmit resets, concurrent access |
| doc/pins.rst | pin and bank plan, generated from the Trellis database by syn/pinplan.py |
| doc/clocks.rst | PLL settings and the PLL B loop filter, edge clocks, crossings, reset tree |
| doc/timing.rst | interface budgets, crossing rules and the routed crossing list (tools/crossing_table.py) |
| doc/floorplan.rst | block RAM anchors, where the units sit, reset distribution |
| doc/design_review.rst | review findings, fixes and the tests that cover them |

Targets
-------

| Target | What it runs |
|---|---|
| make ci | everything CI runs |
| make release | everything a release needs, outside CI, with a summary that fails on any missing or failing part |
| make lint, lpf-check, doc-check | Verilator lint, pin plan check, document check |
| make model-test | model unit tests (pytest) |
| make experiment | NMSE experiment at 768 tones |
| make vectors | vector writer for the testbenches |
| make unit | every unit testbench (tb/*/run.sh) |
| make sim | CI top-level cases |
| make sim-more, sim-full | lock, clock-loss, power, transmit-full, skipped-update and basis-loss cases; the 768-tone run of 40 symbols |
| make sim-netlist | smoke case on the synthesized netlist |
| make synth, pack-check | Yosys synthesis, nextpnr packing |
| make signoff-test | self-test of the timing, crossing, placement and release-summary scripts |
| make pnr, seeds, bit | full place and route, one seed or four, bitstream (syn/flow.sh has the recorded flow, SEED in the Makefile names the committed seed) |
| make planted | planted-fault check of tests/planted/table.tsv |

Status
------

Figures name the run and the commit they come from.

| Requirement | Result | Run |
|---|---|---|
| Projected NMSE at least 6 dB below LS at occasion 20, 0 dB SNR | met: 9.00 dB below (fixed -8.99 dB, LS 0.01 dB) | runs/model-experiment, a686e27, repeated at 21d855d |
| Fixed point within 0.3 dB of floating point | met: 0.001 dB at occasion 20, 0.002 dB at most after a 30 dB drop | same |
| RTL matches the bit-exact model on every output word | met in every top-level case, the 768-tone run of 2 users x 20 occasions at the minimum spacing included | runs/top-sim (release run), 67a32a4 |
| 98 M antenna samples a second (32 antennas x 768 tones x 4,000 symbols a second) | met: the full case runs 768 tones with frame starts 30,000 link cycles (250 us) apart, every FIFO below its depth | runs/top-sim (release run), 67a32a4 |
| A link that loses lock or fails CRC drops the symbol on both halves and leaves the covariance untouched | met in the faults, lock and clockloss cases | runs/top-sim (release run), 67a32a4 |
| Each domain reset alone in mid-traffic, and an access in the first cycle after each reset ends | met in the resets and firstaccess cases, every domain | runs/top-sim (release run), 67a32a4 |
| Estimates out within 20 us | met: 3.034 to 4.881 us in every case | runs/top-sim (release run), 67a32a4 |
| Relock within 100 us without the host | met: at most 1,649 link cycles (13.7 us) in the lock case | runs/top-sim (release run), 67a32a4 |
| Basis committed before the user's next sounding | met: 9,903 clk_upd cycles per update in the full case, 13,239 at worst by the cycle count, budget 18,000 | runs/top-sim (release run), 67a32a4; runs/upd-ooc |
| Line coverage of the testbench at least 90% | met: 94.4% of lines over the CI cases | runs/release, 67a32a4 |
| Smoke test on the synthesized netlist | met | runs/release, 67a32a4 |
| No unknown control output after reset (Icarus) | met, and a planted unknown output is reported | runs/release, 67a32a4 |
| 154 block RAMs, 80 multipliers, 47,000 LUTs | met: 153 DP16KD, 75 MULT18X18D, 37,360 LUT4 equivalents (26,610 LUT4 plus two per CCU2C), 30,065 flip-flops, 69% of slices | runs/release, 67a32a4 |
| Every clock met after place and route, hold too, on the committed seed and one of three others | met: seeds 2, 3 and 4 meet every clock and hold, seed 1 misses clk_dp (111.6 MHz, known issue 1). Committed seed 3: clk_dp 145.6, clk_eth 179.0, clk_rgmii_rx 198.4, clk_rx_a 160.5, clk_rx_b 177.9, clk_tx 143.6, clk_upd 117.4 MHz, worst hold slack 0.359 ns | runs/release, 67a32a4 |
| Every crossing within its routed bound | met: all 96 crossings within their bounds on every seed | runs/release, 67a32a4 |
| Links on the left and right sides at 2.5 V, Ethernet and flash on the bottom side at 3.3 V | not met for Ethernet, which is on the top side at 3.3 V (known issue 5); the links are met | doc/pins.rst, runs/io-check |
| Every port on its pin with its I/O standard | met: 37 ports, checked by syn/pinplan.py --check and the io-check run | runs/io-check |
| The bitstream packs | met: ecppack --compress of seed 3, 1,409,533 bytes (not committed) | runs/release, 67a32a4 |
| Planted faults caught | 4 of 4, one in the LPF, and the check passes without a fault | runs/ci |

Known issues
------------

Every miss, failing check, unbuilt part and known weakness is listed here.

1. Seed 1 misses clk_dp at 111.6 MHz (run 9 and the release run). The path
   runs from the scheduler's fold_start through the covariance's
   combinational cov_ready, the projection's ready and the merge's pairing
   decision into a merge flop, six LUTs across four units. The release rule
   (committed seed and one of three others) is met by seeds 2, 3 and 4. A
   registered ready that still blocks a symbol start in the cycle a fold
   starts is the fix, not yet made. Seed 2 passes clk_dp with 0.114 ns of
   slack.
2. On seed 1, clk_upd passes with 3% margin (92.8 MHz). yosys shares one
   operand register between two of the update engine's fabric multipliers,
   and the placer put the DSP block 79 columns from it. The update engine
   keeps its multiplier registers in fabric, because nextpnr 0.11.1 times a
   registered multiplier of a second clock on the wrong clock when it shares
   a DSP slice with clk_dp (runs/pnr-full, run 7). Out of context the
   engine holds 140.7 to 151.1 MHz on seeds 1 to 4 (runs/upd-ooc,
   172ed9e).
3. Out of context, the covariance accumulator reaches 172.4, 167.5, 178.5
   and 178.1 MHz on seeds 1 to 4 (runs/cov-ooc, f120fd0), so seed 2 holds
   the third-above-clock margin by 0.5 MHz. It is limited by the store RAM
   outputs, because synthesis does not use the DP16KD output register. The
   projection reaches 170.4 to 179.8 MHz on seeds 1 to 8 (runs/proj-ooc,
   b6409ff).
4. The static placer of nextpnr 0.11.1 does not honour region constraints
   (a one-region test made no progress in 300 s, runs/pnr-full), so the
   floorplan
   anchors ten block RAMs instead (doc/floorplan.rst). The heap placer
   honours regions but routes this design poorly (runs/pnr-full, run 6).
5. Ethernet is on the top side (banks 0 and 1), not the bottom side the
   board asks for. Bank 8 holds only 13 configuration balls, the flash takes
   3 of them, and the remaining 10 cannot take the 15 Ethernet signals or
   RXC (doc/pins.rst). It stays listed until the board accepts it.
6. Both receive links are in bank 2, where the plan had link B in bank 3.
   nextpnr 0.11.1 gives each bank's first edge clock ECLK0, and the two
   right-side dividers each serve one index, so bank 3 does not route
   (runs/io-check).
7. The loop filter settings of PLL B are the constants ecppll writes for
   every setting and are not tuned for its 5 MHz PFD. Whether they keep
   the PLL stable, and its jitter, needs a board measurement
   (doc/clocks.rst).
8. The residual-energy output is not built.
9. The interface timing budgets rest on assumed board figures
   (doc/timing.rst) and nextpnr does not time the pins. The RGMII receive
   budget holds only if the RXC insertion delay, which nextpnr does not
   model, is within +-0.8 ns. The receive delay of each pair can now be
   trimmed from the host (registers 0x00001 to 0x00004), but its centring
   value still needs a board measurement, and the DELAYF controls are not
   timed by nextpnr.
10. The netlist run is zero-delay and covers the smoke case only.
11. A register request accepted in the cycle before its source resets can
    still execute at the destination, with its answer dropped. The
    contract allows it.
12. The covariance and projection out-of-context figures are from f120fd0
    and b6409ff, and the transmit wrapper's from 4723b16 (runs/link-ooc).
    Later changes to those units (local reset copies, the registered
    transmit write) were timed in the full device only (runs/pnr-full,
    run 9), not again out of context. The update engine was rerun out of
    context after its change (runs/upd-ooc, 172ed9e).
13. The Verilator line coverage counts lines, not branches or toggles, and
    four structural files (eth_port.v, link_rx_fifo.v, lvds_tx_phy.v,
    reset_tree.v) have no line points.
