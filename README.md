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
firstaccess, checksum, delay, residual, burst, crclast, dpreset and the
four-state check), synthesizes the
whole design, packs it for the device, tests the sign-off and release
scripts and runs the planted-fault check. A clean clone passed in 15 min
14 s with an empty home folder on this machine at commit 3770dcf, and in
16 min 36 s with no other jobs running at 88dcf8f (runs/ci).

Release 1.1
-----------

Release 1.1 is commit 51848f9. It adds the residual energy of every symbol
to the outgoing frames and the host registers, registers the merge's ready
inputs, limits a held symbol start and moves the covariance store outputs
into the block RAM output registers. `make release` passed on it from a
clean clone in 48 min 2 s (runs/release): synthesis, place and route of
seeds 1 to 4 with their timing, hold, crossing and placement reports, the
bitstream of the committed seed 3, the CI cases and the other top-level
cases, the 768-tone run of 2 users x 20 occasions at the minimum spacing,
the smoke case on the synthesized netlist, the Icarus four-state run and
line coverage. The summary it wrote is runs/release/summary.md. Later
commits change run records, documents and testbenches only: the projection
development bench takes its expectations from the model (0213ece), the
top-level check fails a trailer lead under 640 ns (f859731), the ready
bench takes a start offered late in a fold (de76a70), and two checks that
could not fail were removed.

Release 1.0 is commit 67a32a4 (runs/release).

Residual energy
~~~~~~~~~~~~~~~

Every outgoing symbol frame carries an 8-word trailer R0 to R7 before its
CRC with E_h, the energy of the LS estimate that was projected, and E_res,
the part of it outside the user's subspace, as exact 48-bit integers in
LSB^2 of the input samples (doc/interface.rst, Symbol frame). E_res is
E_h - 4 E_c clamped at zero, where E_c is the energy of the projection
coefficients, and the factor 4 is derived in doc/spec.rst (Residual
energy). A warm-up frame gives E_res = E_h. The host reads each user's
last pair at 0x102000 + 4u. The outgoing symbol frame is 24,784 words.

| Target | Result | Run |
|---|---|---|
| Projection grows by under a tenth | met: +7.7% LUT4 equivalents (8,018 to 8,639), +1 EBR (4.2%, 24 to 25), +3 multipliers (9.4%, 32 to 35), proj_top alone | runs/unit-synth, 67a32a4 against 73a7c73 |
| Accuracy at 0 dB per-tone SNR, occasion 20: fixed within 0.3 dB of float | met: under 0.001 dB (fixed -3.58 dB, float -3.58 dB of E_h) | runs/model-experiment, 948d315 |
| Accuracy at 10, 20 and 30 dB (reported, no target) | 0.005, 0.046 and 0.479 dB. At 30 dB the difference method's floor (-39.9 dB of E_h on the model's bases) is 9 dB below the true residual, so E_res reads high | runs/model-experiment, 948d315 |
| Accuracy floor | stated: up to 0.2% of E_h (-27 dB) at the specification's orthonormality bound of 0.0005; the model's bases depart by at most 2.05e-4 | doc/spec.rst; runs/model-experiment, 948d315 |
| Every trailer word matches the model | met in every top-level case: full scale, low level, inside the subspace (clamp), warm-up, held-start burst, CRC failure on the last block, clk_dp reset in mid-symbol, and the 768-tone run (80 trailers) | runs/release, 51848f9; runs/top-sim |
| ABT at the CRC position after a drop in or after the last block | met: trailer slot zero, ABT in place of C0, C1, EOF (crclast, faults and lock, 4 frames each; tb/link trailer case) | runs/release, 51848f9 (runs/top-sim); runs/link-ooc, tb/link at 4d9878c |
| Trailer in the transmit FIFO before the transmitter reaches it | met: smallest lead 2,220 ns in the 768-tone run, low-water mark 82 entries. The specification derives at least 80 cycles (640 ns) of margin in the worst case, and the top-level check now fails a run under it | runs/release, 51848f9 (runs/top-sim); doc/spec.rst, Trailer timing |
| Largest catch-up burst | 225 pairs at one a cycle after a start released with 118 pairs waiting on the later link (about 248 cycles of hold at 0.476 pairs a cycle, worked out, not measured), b FIFO high-water mark 225 of 512 (bound 234); a start held 256 cycles is dropped and counted | runs/release, 51848f9 (runs/top-sim); runs/top-sim, b39606c |
| Projection out of context at 167 MHz | met: 174.5, 172.8, 175.5 and 176.1 MHz on seeds 1 to 4 | runs/proj-ooc, 73a7c73 (projection RTL unchanged to 51848f9) |
| Covariance out of context at 167 MHz | met: 179.9, 186.7, 178.0 and 179.7 MHz on seeds 1 to 4 | runs/cov-ooc, 2861f26 (covariance RTL unchanged to 51848f9) |

Documents
---------

| Document | Contents |
|---|---|
| doc/spec.rst | rates and sizing, resources, chain parameters, resets and mode changes, update outcomes, numeric formats, residual energy, statistics, unit interfaces |
| doc/interface.rst | ports, link format with the residual trailer, registers, host protocol, cut symbols and transmit resets, concurrent access |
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
| make experiment | NMSE experiment at 768 tones (model/experiment.py --residual gives the residual accuracy) |
| make vectors | vector writer for the testbenches |
| make unit | every unit testbench (tb/*/run.sh) |
| make sim | CI top-level cases |
| make sim-more, sim-full | lock, clock-loss, power, transmit-full, skipped-update, basis-loss and full-range cases; the 768-tone run of 40 symbols |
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
| Projected NMSE at least 6 dB below LS at occasion 20, 0 dB SNR | met: 9.00 dB below (fixed -8.99 dB, LS 0.01 dB) | runs/model-experiment, a686e27; its nmse.npy repeated bit for bit at 948d315 against ca5b541 |
| Fixed point within 0.3 dB of floating point | met: 0.001 dB at occasion 20, 0.002 dB at most after a 30 dB drop | same |
| Residual energy outside the subspace in the output frame | met: 8-word trailer, E_h and E_res exact, fixed within 0.001 dB of float at 0 dB SNR (see Residual energy above) | runs/release, 51848f9; runs/model-experiment, 948d315 |
| The residual output grows the projection by under a tenth | met: 7.7% LUT4 equivalents, 4.2% EBR, 9.4% multipliers | runs/unit-synth, 67a32a4 against 73a7c73 (projection RTL unchanged to 51848f9) |
| RTL matches the bit-exact model on every output word | met in every top-level case, every trailer word and the 768-tone run of 2 users x 20 occasions at the minimum spacing included | runs/release, 51848f9 |
| 98 M antenna samples a second (32 antennas x 768 tones x 4,000 symbols a second) | met: the full case runs 768 tones with frame starts 30,000 link cycles (250 us) apart, every FIFO below its depth | runs/release, 51848f9 |
| A link that loses lock or fails CRC drops the symbol on both halves and leaves the covariance untouched | met in the faults, crclast, lock and clockloss cases | runs/release, 51848f9 |
| Each domain reset alone in mid-traffic, and an access in the first cycle after each reset ends | met in the resets, dpreset and firstaccess cases, every domain | runs/release, 51848f9 |
| Estimates out within 20 us | met: 3.034 to 4.881 us in every case, 6.686 us at most for a symbol whose start the burst case holds about 248 cycles | runs/release, 51848f9 |
| Relock within 100 us without the host | met: at most 1,649 link cycles (13.7 us) in the lock case | runs/release, 51848f9 (runs/top-sim) |
| Basis committed before the user's next sounding | met: 9,903 clk_upd cycles per update in the full case, 13,239 at worst by the cycle count, budget 18,000 | runs/release, 51848f9 (runs/top-sim); runs/upd-ooc, 172ed9e |
| Line coverage of the testbench at least 90% | met: 95.6% of lines over the CI cases | runs/release, 51848f9 |
| Smoke test on the synthesized netlist | met | runs/release, 51848f9 |
| No unknown control output after reset (Icarus) | met, and a planted unknown output is reported | runs/release, 51848f9 (runs/top-sim) |
| 154 block RAMs, 80 multipliers, 47,000 LUTs | met: 154 DP16KD, 78 MULT18X18D, 45,252 LUT4 by nextpnr's count (27,862 logic, 10,964 carry, 4,284 LUT RAM and 2,142 for the LUT RAM write ports), 38,826 LUT4 equivalents by the specification's rule (LUT4 plus two per CCU2C, LUT RAM not counted), 28,453 flip-flops, 70% of slices. nextpnr's TRELLIS_COMB count of 47,477 in the summary also counts the 2,222 carry cells nextpnr adds to start and end carry chains (known issue 15) | runs/release, 51848f9; runs/pnr-full, run 11 |
| Every clock met after place and route, hold too, on the committed seed and one of three others | met: seeds 1 and 3 meet every clock and hold, seeds 2 and 4 miss clk_dp at 122.4 and 122.3 MHz (known issue 1). Committed seed 3: clk_dp 140.3, clk_eth 168.0, clk_rgmii_rx 186.6, clk_rx_a 173.9, clk_rx_b 174.0, clk_tx 137.5, clk_upd 139.9 MHz, worst hold slack 0.263 ns | runs/release, 51848f9; runs/pnr-full, run 11 |
| Every crossing within its routed bound | met: all 96 crossings within their bounds on every seed | runs/release, 51848f9 |
| Links on the left and right sides at 2.5 V, Ethernet and flash on the bottom side at 3.3 V | not met for Ethernet, which is on the top side at 3.3 V (known issue 4); the links are met | doc/pins.rst; runs/io-check, 385deda |
| Every port on its pin with its I/O standard | met: 37 ports, checked by syn/pinplan.py --check in CI and placed with the committed LPF, unchanged since 679a7ab, in the io-check run and in every seed of the release run | runs/ci, 88dcf8f; runs/io-check, 385deda; runs/release, 51848f9 |
| The bitstream packs | met: ecppack --compress of seed 3, 1,422,895 bytes (not committed) | runs/release, 51848f9 |
| Planted faults caught | 4 of 4, one in the LPF, and the check passes without a fault | runs/ci, 88dcf8f |

Known issues
------------

Every miss, failing check, unbuilt part and known weakness is listed here.

1. Seeds 2 and 4 miss clk_dp at 122.4 and 122.3 MHz (run 11 and the release
   run). The release rule (committed seed and one of three others) is met
   by seeds 1 and 3. On seed 2 a reset copy of the covariance control
   drives a multiplier register's clock enable across the die, and on seed
   4 a projection lane's multiplier sits 70 columns from its adder. Both are
   placements of the static placer (runs/pnr-full, run 11). Anchoring the
   projection multipliers beside their lanes and a per-lane enable copy in
   the covariance are the fixes that follow from the reports, not yet made.
   Seed 4 passed clk_dp by 0.130 ns on run 10 with the same multiplier
   problem.
2. The router was slow on some seeds. Seed 2 of run 10 still had 45,900
   arcs to route after 79 minutes and was stopped; seed 4 of run 11 took
   49 minutes with other jobs running, 42 in the release run, which took
   48 minutes in all.
3. The static placer of nextpnr 0.11.1 does not honour region constraints
   (a one-region test made no progress in 300 s, runs/pnr-full), so the
   floorplan anchors ten block RAMs instead (doc/floorplan.rst). The heap
   placer honours regions but routes this design poorly (runs/pnr-full,
   run 6).
4. Ethernet is on the top side (banks 0 and 1), not the bottom side the
   board asks for. Bank 8 holds only 13 configuration balls, the flash takes
   3 of them, and the remaining 10 cannot take the 15 Ethernet signals or
   RXC (doc/pins.rst). It stays listed until the board accepts it.
5. Both receive links are in bank 2, where the plan had link B in bank 3.
   nextpnr 0.11.1 gives each bank's first edge clock ECLK0, and the two
   right-side dividers each serve one index, so bank 3 does not route
   (runs/io-check).
6. The loop filter settings of PLL B are the constants ecppll writes for
   every setting and are not tuned for its 5 MHz PFD. Whether they keep
   the PLL stable, and its jitter, needs a board measurement
   (doc/clocks.rst).
7. The interface timing budgets rest on assumed board figures
   (doc/timing.rst) and nextpnr does not time the pins. The RGMII receive
   budget holds only if the RXC insertion delay, which nextpnr does not
   model, is within +-0.8 ns. The receive delay of each pair can be
   trimmed from the host (registers 0x00001 to 0x00004), but its centring
   value still needs a board measurement, and the DELAYF controls are not
   timed by nextpnr.
8. The netlist run is zero-delay and covers the smoke case only.
9. A register request accepted in the cycle before its source resets can
   still execute at the destination, with its answer dropped. The
   contract allows it.
10. Out-of-context figures come from the commit of each unit's last RTL
    change: projection 73a7c73, covariance 2861f26, transmitter 4d9878c
    (runs/proj-ooc, runs/cov-ooc, runs/link-ooc), whose unit files are
    unchanged in logic up to 51848f9. The merge and scheduler changes (the
    registered readies and the held-start limit) were timed in the full
    device only. The covariance is now limited out of context by its
    partial-sum block outputs, which have no output register (179.7 MHz,
    seed 4).
11. The Verilator line coverage counts lines, not branches or toggles, and
    four structural files (eth_port.v, link_rx_fifo.v, lvds_tx_phy.v,
    reset_tree.v) have no line points.
12. A start held with both halves waiting is dropped after 256 cycles
    (0x100011), because a longer hold would release a catch-up run that
    the projection lanes cannot absorb. In operation no start is held that
    long, but a run beyond 240 pairs was seen to break the stream until
    the limit was added (runs/top-sim). The covariance-and-merge bench
    (tb/front, tb_ready) holds four starts through a whole fold or copy and
    checks that they are dropped at 256 cycles, and one start offered late
    in a fold, which it checks is taken when cov_ready rises.
13. The worst-case trailer margin (a warm-up symbol whose last 240 pairs
    arrive as a burst, 80 cycles) is derived, not simulated, because no
    such late burst occurs in the design. The top-level runs measure a lead
    of 2,220 ns or more, and since f859731 a run fails under 640 ns.
14. The residual registers' rule for a user whose last symbol lost its
    fold is covered by a model test only, because no top-level case leaves
    a user in that state at its end.
15. The requirements' 47,000 LUTs is met by nextpnr's LUT4 total (45,252,
    LUT RAM and its write ports included) and by the specification's
    LUT4-equivalent rule (38,826, LUT RAM left out), but not by nextpnr's
    TRELLIS_COMB count of 47,477, which also counts the 2,222 carry cells
    that nextpnr adds at the ends of carry chains (runs/pnr-full, run 11).
    The margin by the LUT4 total is 1,748 LUTs.
16. The covariance store banks instantiate DP16KD with its output register,
    so their RTL simulation rests on the project's own block RAM model
    (tb/prims/DP16KD.v). That model is checked against yosys's mapping of
    the other memories by the netlist smoke run and against the RTL by
    tb/cov, not against a vendor model or silicon.
17. No planted RTL fault exercises the residual arithmetic in CI. The
    tb/unit_proj planted faults touch other parts of proj_top, the tb/proj
    faults (--fault=fifo, trailer, ready, handoff) are run by hand only
    (tb/proj/README.md), and the top-level trailer-word plant corrupts the
    expected data rather than the design. The residual figures are compared
    with the model or the specification's formula in every bench.
