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
nextpnr-ecp5, ecppack, verilator, iverilog and sby with yices on the path. It
lints the RTL, checks the pin plan and the documents, runs the model tests,
every unit testbench (the receive eye-scan bench and the queue-room proof
among them) and the short top-level cases (smoke, faults, resets,
firstaccess, checksum, delay, residual, burst, crclast, dpreset, lostfold,
scan and the four-state check), synthesizes the whole design, packs it for
the device, tests the sign-off and release scripts and runs the
planted-fault check. A clean clone of 85167ae passed with an empty home
folder on this machine in 24 min 18 s, and one of 3c1f7fb in 26 min 29 s
(runs/ci), above the twenty minutes CI aims at (known issue 18).

Release 1.2
-----------

Release 1.2 is commit 027a936. It adds the receive eye scan and held delay
targets, closes every clock on all four seeds, and closes four test gaps of
release 1.1: the trailer's worst-case margin, a user left with a lost fold,
planted faults in the residual arithmetic and the merge and scheduler out of
context. `make release` passed on it from a clean clone in 1 h 11 min 39 s
(runs/release, on a machine shared with a CI run and the out-of-context
runs): synthesis, place and route of seeds 1 to 4 with their timing, hold,
crossing and placement reports, the bitstream of the committed seed 3, the
CI cases and the other top-level cases, the 768-tone run of 2 users x 20
occasions at the minimum spacing, the smoke case on the synthesized netlist,
the Icarus four-state run and line coverage. The summary it wrote is
runs/release/summary.md. Later commits change run records, documents and
the planted-fault table only (rows 5 to 8 redrawn as 9 to 12, because
their lines had moved, tests/planted/README.md).

Release 1.1 is commit 51848f9 and release 1.0 is commit 67a32a4
(runs/release, summary-1.1.md and summary-1.0.md).

Receive eye scan
~~~~~~~~~~~~~~~~

Each receiver finds the DELAYF tap that centres every pair of its link on
the host's request, while the link carries idle training groups. The four
pairs step down to tap 0, sweep up to 127 and back, and judge G training
groups at each tap (G from 2 to 18, 16 by default). A tap passes if it
matches on both sweeps, and the sweeps must agree on every edge within 2
taps, or the scan reads disturbed and no delay changes. Each pair takes the
middle of its widest bounded passing run, or a point half a UI from its only
transition, and is accepted only with 7 passing taps on both sides of that
point (doc/spec.rst, Receive eye scan). Each pair's target tap now survives
a clk_rx reset, so after a clock loss the receiver steps back to the scanned
taps before it hunts for lock. The registers sit in the receiver blocks
(0x3 and 0x4) of doc/interface.rst: control at 0x00005, status at 0x00006,
results at 0x00020 + 8p + w, and the target in bits 22:16 of the delay
registers. The model's host module (model/wrasse/host.py) builds the
requests and decodes the results.

| Target | Result | Run |
|---|---|---|
| Scan time | 197.0 us at G = 16 after a descent of 98 taps, 217.5 us at G = 18 after a descent of 127, each within a cycle of the specification's table (200.5 and 217.5 us at most) | tb/unit_rx at f018f4f |
| Centre within 3 taps of the bench's eye centre, bounded rule, at 20, 25 and 30 ps taps | met: at most 0.8 taps and 19 ps over 154 pairs | tb/unit_rx at f018f4f |
| Centre within 0.24 ns, one-transition rule, at 20, 25 and 30 ps taps | met: at most 219, 14 and 231 ps over 126 pairs, against the specification's 221.7, 20.8 and 233.3 ps | tb/unit_rx at f018f4f |
| Link skewed so that 21 taps lie outside an eye locks only after a scan over UDP, then matches the model | met: both links scanned at once, every pair accepted within 0.33 taps of the eye centre the case predicts from its skews, every output word and trailer matches the model | tb/top scan, runs/release, 027a936 |
| Relock after a clock loss at the scanned delays within 100 us without the host | met: lock 8.12 us after link A's clock returned from a 20 us stop (its reset released 2.65 us after the return), taps read back as scanned; in the unit bench 7.11 to 7.13 us after a reset or clock loss with every target at 127 (106 steps, 7.1 us by the specification) | tb/top scan, runs/release, 027a936; tb/unit_rx at f018f4f |
| Under 800 LUT4 equivalents and 1,200 flip-flops per receiver, no block RAM or multiplier | met: +736 LUT4 equivalents (658 LUT4, 39 CCU2C), +398 flip-flops and 10 TRELLIS_DPR16X4 on link_rx against 51848f9 | runs/link-ooc, 56484c4 |
| Receiver out of context at 160 MHz on four seeds | met: link_rx 185.6, 186.4, 175.4 and 192.8 MHz, link_rx_fifo 180.6, 189.5, 171.2 and 176.4 MHz on clk_rx | runs/link-ooc, 56484c4 (receiver RTL unchanged to 027a936) |

The unit bench (tb/unit_rx) was written from the specification alone and
covers eyes cut at either end of the range, one transition, a pair with no
eye, eyes of 14 and 15 taps, a wide edge window, pairs of nearly equal phase
at a transition and a pair at 5 bit times of skew, G at 2 and 18, repeated
clean scans, frames starting in either sweep and in the descent, requests
and delay writes during a scan, a reset and a clock loss during a scan with
an access in the first cycle after, and held targets through resets. Its
first runs found four mismatches in the receiver and two faults in the
specification (tb/unit_rx/README.md), all corrected before the release. The
review findings E1 to E4 are in doc/design_review.rst with the cases that
cover them.

Closure on four seeds
~~~~~~~~~~~~~~~~~~~~~

The two clk_dp misses and the slow router of release 1.1 were placements
(runs/pnr-full, runs 11 and 12). Each projection lane's multipliers and
basis RAM and each update lane's multipliers now have fixed sites beside
their lanes, each projection lane reads its output buffer with its own copy
of the index, the covariance exponent search's datapath registers take no
reset, the scheduler decides on a registered queue-room flag (proved safe by
k-induction in tb/queue_room), every fabric multiplier keeps its own operand
registers, and rst_tx leaves a flop without a LUT. The placed wire length
fell by 13 to 19% and the router time by half (run 12).

The release run (runs/release, runs/pnr-full run 14, 027a936) meets every
clock and hold on all four seeds, each routed to the end and reported, with
all 96 crossings of every seed within their routed bounds:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 140.1 | 133.5 | 149.4 | 141.3 | 6.8% |
| clk_eth | 125.0 | 165.1 | 168.1 | 155.5 | 167.5 | 24.4% |
| clk_rgmii_rx | 125.0 | 185.1 | 184.5 | 204.2 | 207.9 | 47.6% |
| clk_rx_a | 120.0 | 165.2 | 170.0 | 168.2 | 166.9 | 37.7% |
| clk_rx_b | 120.0 | 183.7 | 178.0 | 172.3 | 180.8 | 43.6% |
| clk_tx | 120.0 | 153.0 | 151.9 | 142.3 | 155.4 | 18.6% |
| clk_upd | 90.0 | 131.2 | 126.7 | 115.2 | 128.1 | 28.0% |
| Worst hold slack, ns | | 0.263 | 0.263 | 0.263 | 0.358 | |
| Minutes | | 28 | 28 | 43 | 29 | |

clk_tx has 18.6% margin or more where release 1.1 had 11 to 16%, and
clk_upd 28% where seed 4 had 10%. clk_dp is now limited on every seed by the
transmit cut decision (known issue 17). The worst path of each clock and
seed is in runs/release/summary.md.

Test gaps
~~~~~~~~~

| Gap of release 1.1 | Now | Run |
|---|---|---|
| Worst-case trailer margin derived only | simulated in tb/unit_proj: a warm-up symbol whose last 234 pairs come one a cycle fills the b FIFO to its bound of 234, and the trailer keeps 94.7 cycles against the derived 80; the bench fails a mark off the specified level or past the bound and a margin under 80 | runs/unit-tests, 19c0a3b |
| Residual registers after a lost fold covered by a model test only | top-level case lostfold: clk_dp resets lose the folds of two users before and after their trailers, and the residual registers and the next trailer are checked against the model | runs/release, 027a936 (runs/top-sim) |
| No planted fault in the residual arithmetic | four rows drawn from the E_h and E_c accumulators, the clamp and the trailer entries of proj_top, each caught by tb/proj and tb/unit_proj | tests/planted/README.md; runs/ci, 3c1f7fb |
| Merge and scheduler timed in the full device only | out of context at 167 MHz on four seeds: merge 197.0 to 219.2 MHz, scheduler 187.2 to 194.1 MHz | runs/ooc, 6011135 (RTL of 027a936) |
| Netlist smoke on the synthesized netlist only | not closed: the routed netlist cannot yet be simulated (known issue 6) | runs/netlist-sim |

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
| Every trailer word matches the model | met in every top-level case: full scale, low level, inside the subspace (clamp), warm-up, held-start burst, CRC failure on the last block, clk_dp reset in mid-symbol, and the 768-tone run (80 trailers) | runs/release, 51848f9 and 027a936; runs/top-sim |
| ABT at the CRC position after a drop in or after the last block | met: trailer slot zero, ABT in place of C0, C1, EOF (crclast, faults and lock, 4 frames each; tb/link trailer case) | runs/release, 51848f9 and 027a936 (runs/top-sim); runs/link-ooc, tb/link at 4d9878c |
| Trailer in the transmit FIFO before the transmitter reaches it | met: smallest lead 2,220 ns in the 768-tone run, low-water mark 82 entries, and the top-level check fails a run under the specification's 80 cycles (640 ns). The worst case the specification derives, a warm-up symbol whose last 234 pairs come one a cycle with the b FIFO at its bound of 234, is driven in tb/unit_proj and leaves 94.7 cycles | runs/release, 027a936 (runs/top-sim); runs/unit-tests, 19c0a3b; doc/spec.rst, Trailer timing |
| Largest catch-up burst | 225 pairs at one a cycle after a start released with 118 pairs waiting on the later link (about 248 cycles of hold at 0.476 pairs a cycle, worked out, not measured), b FIFO high-water mark 225 of 512 (bound 234); a start held 256 cycles is dropped and counted | runs/release, 51848f9 and 027a936 (runs/top-sim); runs/top-sim, b39606c |
| Projection out of context at 167 MHz | met: 174.5, 172.8, 175.5 and 176.1 MHz on seeds 1 to 4 | runs/proj-ooc, 73a7c73 (projection RTL unchanged to 51848f9) |
| Covariance out of context at 167 MHz | met: 179.9, 186.7, 178.0 and 179.7 MHz on seeds 1 to 4 | runs/cov-ooc, 2861f26 (covariance RTL unchanged to 51848f9) |

Documents
---------

| Document | Contents |
|---|---|
| doc/spec.rst | rates and sizing, resources, chain parameters, resets and mode changes, update outcomes, receive eye scan and held delays, numeric formats, residual energy, statistics, unit interfaces |
| doc/interface.rst | ports, link format with the residual trailer, registers with the eye scan's, host protocol, cut symbols and transmit resets, concurrent access |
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
| make ooc | every unit out of context on four seeds, one table of Fmax against a third above each clock (tools/ooc.py) |

Status
------

Figures name the run and the commit they come from.

| Requirement | Result | Run |
|---|---|---|
| Projected NMSE at least 6 dB below LS at occasion 20, 0 dB SNR | met: 9.00 dB below (fixed -8.99 dB, LS 0.01 dB) | runs/model-experiment, a686e27; its nmse.npy repeated bit for bit at 948d315 against ca5b541 (model unchanged since) |
| Fixed point within 0.3 dB of floating point | met: 0.001 dB at occasion 20, 0.002 dB at most after a 30 dB drop | same |
| Residual energy outside the subspace in the output frame | met: 8-word trailer, E_h and E_res exact, fixed within 0.001 dB of float at 0 dB SNR (see Residual energy above) | runs/release, 027a936; runs/model-experiment, 948d315 |
| The residual output grows the projection by under a tenth | met: 7.7% LUT4 equivalents, 4.2% EBR, 9.4% multipliers | runs/unit-synth, 67a32a4 against 73a7c73 |
| RTL matches the bit-exact model on every output word | met in every top-level case, every trailer word and the 768-tone run of 2 users x 20 occasions at the minimum spacing included, with per-pair skews and a 300 ps edge window on every receive pair | runs/release, 027a936 (runs/top-sim) |
| 98 M antenna samples a second (32 antennas x 768 tones x 4,000 symbols a second) | met: the full case runs 768 tones with frame starts 30,000 link cycles (250 us) apart, every FIFO below its depth | runs/release, 027a936 |
| A link that loses lock or fails CRC drops the symbol on both halves and leaves the covariance untouched | met in the faults, crclast, lock and clockloss cases | runs/release, 027a936 |
| Each domain reset alone in mid-traffic, and an access in the first cycle after each reset ends | met in the resets, dpreset, lostfold and firstaccess cases, every domain, and for the eye scan in tb/unit_rx | runs/release, 027a936; tb/unit_rx at f018f4f |
| Estimates out within 20 us | met: 3.034 to 4.881 us in every case, 6.686 us at most for a symbol whose start the burst case holds about 248 cycles | runs/release, 027a936 (runs/top-sim) |
| Relock within 100 us without the host | met: 1,649 link cycles (13.7 us) at most in the lock case, 8.12 us after a 20 us clock stop at the scanned taps in the scan case | runs/release, 027a936 (runs/top-sim) |
| Basis committed before the user's next sounding | met: 9,903 clk_upd cycles per update in the full case, 13,239 at worst by the cycle count, budget 18,000 | runs/release, 027a936 (runs/top-sim); runs/upd-ooc, 172ed9e |
| Line coverage of the testbench at least 90% | met: 95.9% of lines over the CI cases | runs/release, 027a936 |
| Smoke test on the synthesized netlist | met | runs/release, 027a936 |
| No unknown control output after reset (Icarus) | met, and a planted unknown output is reported | runs/release, 027a936 |
| 154 block RAMs, 80 multipliers, 47,000 LUTs | met: 154 DP16KD, 78 MULT18X18D, 46,848 LUT4 by nextpnr's count (29,160 logic, 11,142 carry, 4,364 LUT RAM and 2,182 for the LUT RAM write ports), 40,302 LUT4 equivalents by the specification's rule, 29,580 flip-flops, 72% of slices. nextpnr's TRELLIS_COMB count of 49,161 also counts the carry cells nextpnr adds (known issue 11) | runs/release, 027a936; runs/pnr-full, run 14 |
| Every clock met after place and route, hold too, on the committed seed and one of three others | met on all four seeds: every clock and hold, least margins clk_dp 6.8%, clk_eth 24.4%, clk_rgmii_rx 47.6%, clk_rx_a 37.7%, clk_rx_b 43.6%, clk_tx 18.6%, clk_upd 28.0%, worst hold slack 0.263 ns (see Closure on four seeds) | runs/release, 027a936; runs/pnr-full, run 14 |
| Every crossing within its routed bound | met: all 96 crossings within their bounds on every seed | runs/release, 027a936 |
| Links on the left and right sides at 2.5 V, Ethernet and flash on the bottom side at 3.3 V | not met for Ethernet, which is on the top side at 3.3 V (known issue 2); the links are met | doc/pins.rst; runs/io-check, 385deda |
| Every port on its pin with its I/O standard | met: 37 ports, checked by syn/pinplan.py --check in CI and placed with the committed LPF, unchanged since 679a7ab, in the io-check run and in every seed of the release run | runs/ci; runs/io-check, 385deda; runs/release, 027a936 |
| The bitstream packs | met: ecppack --compress of seed 3, 1,438,613 bytes (not committed) | runs/release, 027a936 |
| Planted faults caught | 8 of 8 active rows, one in the LPF and four in the residual arithmetic, and the check passes without a fault | runs/ci, 3c1f7fb and 85167ae |

Known issues
------------

Every miss, failing check, unbuilt part and known weakness is listed here.

1. The static placer of nextpnr 0.11.1 does not honour region constraints
   (a one-region test made no progress in 300 s, runs/pnr-full), so the
   floorplan fixes the sites of block RAMs and multipliers instead
   (doc/floorplan.rst, 18 block RAMs and 51 multipliers). The heap placer
   honours regions but routes this design poorly (runs/pnr-full, run 6).
2. Ethernet is on the top side (banks 0 and 1), not the bottom side the
   board asks for. Bank 8 holds only 13 configuration balls, the flash takes
   3 of them, and the remaining 10 cannot take the 15 Ethernet signals or
   RXC (doc/pins.rst). It stays listed until the board accepts it.
3. Both receive links are in bank 2, where the plan had link B in bank 3.
   nextpnr 0.11.1 gives each bank's first edge clock ECLK0, and the two
   right-side dividers each serve one index, so bank 3 does not route
   (runs/io-check).
4. The loop filter settings of PLL B are the constants ecppll writes for
   every setting and are not tuned for its 5 MHz PFD. Whether they keep
   the PLL stable, and its jitter, needs a board measurement
   (doc/clocks.rst).
5. The interface timing budgets rest on assumed board figures
   (doc/timing.rst) and nextpnr does not time the pins. The RGMII receive
   budget holds only if the RXC insertion delay, which nextpnr does not
   model, is within +-0.8 ns. The LVDS receive budget now carries +-233 ps
   for the eye scan's one-transition rule at 20 or 30 ps taps, which leaves
   +-183 ps of margin about the eye centre. The tap size itself, the eye
   the scan sees on a board and the DELAYF controls, which nextpnr does not
   time, are not measured.
6. The netlist run is zero-delay and covers the smoke case on the
   synthesized netlist only. Yosys reads nextpnr's routed JSON, but the
   routed cells TRELLIS_RAMW, IOLOGIC, SIOLOGIC and TRELLIS_ECLKBUF have no
   simulation model, the TRELLIS_COMB RAMW_BLOCK mode and the block RAM and
   multiplier pin muxes are not modelled, and the routed design is built for
   768 tones, against the smoke case's 64 (runs/netlist-sim).
7. A register request accepted in the cycle before its source resets can
   still execute at the destination, with its answer dropped. The
   contract allows it.
8. Out of context at the release RTL, 90 of 92 figures meet a third above
   their clock (make ooc, runs/ooc). The projection misses 167 MHz on
   seed 1 (156.5 MHz, its lane issue logic, six LUTs into `step_address`)
   and the covariance on seed 2 (156.2 MHz, the store banks merged through
   four LUTs). Both meet 125 MHz and the full device closes on all four
   seeds. Reshaping the issue logic moved the miss to other seeds, and
   splitting the covariance merge cost 202 LUT4 that the LUT budget could
   not spare (runs/proj-ooc, runs/cov-ooc). Registering the projection's
   start and kill decisions a cycle ahead is the fix that follows, not
   made.
9. The Verilator line coverage counts lines, not branches or toggles, and
   four structural files (eth_port.v, link_rx_fifo.v, lvds_tx_phy.v,
   reset_tree.v) have no line points.
10. A start held with both halves waiting is dropped after 256 cycles
    (0x100011), because a longer hold would release a catch-up run that
    the projection lanes cannot absorb. In operation no start is held that
    long, but a run beyond 240 pairs was seen to break the stream until
    the limit was added (runs/top-sim). The covariance-and-merge bench
    (tb/front, tb_ready) holds four starts through a whole fold or copy and
    checks that they are dropped at 256 cycles, and one start offered late
    in a fold, which it checks is taken when cov_ready rises.
11. The requirements' 47,000 LUTs is met by nextpnr's LUT4 total (46,848:
    29,160 logic, 11,142 carry, 4,364 LUT RAM and 2,182 LUT RAM write
    ports) with 152 to spare, and by the specification's rule (40,302 LUT4
    equivalents, LUT4 plus two per CCU2C, LUT RAM left out), but not by
    nextpnr's TRELLIS_COMB count of 49,161, which also counts the carry
    cells that nextpnr adds at the ends of carry chains (runs/pnr-full, run
    14). The eye scan added about 1,600 to the LUT4 total, and a covariance
    change that cost 202 LUT4 was taken back before the release for this
    reason (runs/cov-ooc).
12. The covariance store banks instantiate DP16KD with its output register,
    so their RTL simulation rests on the project's own block RAM model
    (tb/prims/DP16KD.v). That model is checked against yosys's mapping of
    the other memories by the netlist smoke run and against the RTL by
    tb/cov, not against a vendor model or silicon.
13. A clean eye scan at G = 2 reads disturbed about once in 200 scans, by
    the specification's arithmetic (a tap inside a transition that passes on
    one sweep by chance). A disturbed scan changes no delay and can be
    repeated, and from G = 4 the rate is under 1 in 10^7. The unit bench
    saw 3 disturbed scans in 300 at G = 2 on an early receiver and none in
    its final 12 (tb/unit_rx).
14. The top-level scan case runs at G = 16 and 25 ps taps on a clean idle
    link. Disturbed and abandoned scans, other G, other tap sizes and frames
    during a scan are covered by the unit bench only, and the unit bench has
    one receiver, so both links scanned at once and the other link's FIFO
    during a scan are seen at the top level only.
15. The eye scan's LUT count depends on how ABC maps the receiver: forms
    that differ only in wording gave 1,726 to 1,943 LUT4 for link_rx, and
    the kept form is 64 LUT4 equivalents under the 800 budget
    (runs/link-ooc), so an edit to link_rx.v needs its synthesis rerun.
16. The queue-room proof (tb/queue_room) asserts no reset after its start,
    so a clk_dp reset inside a basis commit is not covered by it. A room
    figure two cycles old also passes, because no basis word is written
    between one commit and the next decision, so the proof shows the margin
    rather than the exact age.
17. clk_dp keeps 6.8% margin at worst (seed 2, 133.5 MHz), on the transmit
    cut decision, where a transmit FIFO's hold flag reaches the other link's
    push and symbol flags through five or six LUTs across the left edge of
    the die. Registering the cut decision a cycle ahead is the fix that
    follows, not made. Seed 3's router routed to the end but spent 775 s
    on its last 1,971 arcs, and the log does not show where (runs/pnr-full,
    run 14).
18. CI took 24 min 18 s from a clean clone of 85167ae and 26 min 29 s from
    one of 3c1f7fb on a quiet machine, against the twenty minutes it aims
    at. The planted step runs nine
    copies, four at a time, each with every unit bench (the receiver bench,
    the scan bench and the queue-room proof among them) and the smoke and
    faults cases, beside the two CI simulation lanes, which gained the scan
    and lostfold cases (runs/ci). Limiting each planted copy to the checks
    that can see its file, or a third simulation lane, are the changes
    that follow, not made.
