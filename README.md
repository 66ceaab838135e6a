wrasse-srs
==========

Sounding-reference channel estimator for a 32-antenna massive-MIMO radio, on
an LFE5U-85F, speed grade 8, CABGA381. It takes 32 antennas x 768 tones over
two LVDS links, keeps a forgetting-factor covariance per user for 64 users,
tracks four eigenvectors per user, projects every LS estimate on the
previous basis and sends the result over two LVDS links. The host reaches
registers, tables and statistics over RGMII Ethernet with a UDP protocol,
and can replace the image in the configuration flash over the same port.

Test command: `make -j8 ci`

CI installs numpy, pytest and docutils with pip and expects yosys,
nextpnr-ecp5, ecppack, ecpmulti, verilator, iverilog and sby with yices on
the path. It lints the RTL, checks the pin plan and the documents, runs the
model and host-script tests (the flash image check builds two small
bitstreams), every unit testbench (the eye-scan, flash port and serial NOR
model benches and the queue-room proof among them) and the short top-level
cases (smoke, faults, resets, firstaccess, checksum, delay, residual,
burst, crclast, dpreset, lostfold, scan, flash, powerup and the four-state
check), checks that no register cleared by no reset loads from one without
a power-up value (make powerup-check), synthesizes the whole design, packs
it for the device, tests the sign-off and release scripts and runs the
planted-fault check, in which each planted copy runs only the checks that
read its file. A clean clone of 0701503 passed with an empty home folder
on this machine in 14 min 51 s (runs/ci).

Release 1.4
-----------

Release 1.4 is commit 49ce957. `make release` from a clean clone of it
passed in 50 min (runs/release/summary.md), with no ECO or netlist patch.
Status below gives what it meets, each figure with the run that made
it, and Known issues gives what it does not meet. Earlier releases are
1.3 (fcc78c2), 1.2 (027a936), 1.1 (51848f9) and 1.0 (67a32a4), and
runs/release keeps the summary of each.

Configuration flash update
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host can replace the primary image in the configuration flash over the
UDP port, without a JTAG cable. The flash port sits in the clk_eth domain
behind the global registers: address at 0x000100, command at 0x000101,
status at 0x000102, identification and flash status at 0x000103 and a
256-byte page buffer at 0x000180 to 0x0001BF (doc/interface.rst, Flash port
registers). It drives SCK at 31.25 MHz through USRMCLK and uses only the
JEDEC serial NOR commands 0x9F, 0x05, 0x06, 0x03, 0x02, 0x20 and 0xD8. The
primary image sits at 0 in a 4 MB region, the golden image at 0x400000 and
the jump command to it in the part's last 256 bytes. Programs and erases
are refused until the identification has been read with a good
manufacturer byte and the layout's capacity (128 Mbit, or 64 Mbit as a
build parameter), and every program or erase that touches the golden image
or the jump page is refused with no write enable sent (doc/spec.rst,
Configuration flash update). The port never reconfigures the device.

`make release` builds the flash image from the release bitstream, which also
stands in for the golden image, with tools/flash_image.py, checks that both
images have the multi-boot bit clear and next boot address 0 and that the
jump page equals the one ecpmulti writes, and writes the primary bytes to
build/release/flash/primary.bin. A field engineer then runs, from the
repository root with Python 3 and numpy:

```
python3 tools/flash_update.py build/release/flash/primary.bin --dry-run --unit 192.168.1.50
python3 tools/flash_update.py build/release/flash/primary.bin --unit 192.168.1.50
```

The first command checks the image and reads the identification, and the
second erases, programs every page, reads every page back and reports the
time. A 64 Mbit part needs `--capacity-mbit 64`. The new image loads only
after PROGRAMN or a power cycle from the board, and only once the script
has reported every byte equal. The golden image and the jump page
(build/release/flash/flash.bin) are written through JTAG when the board is
built.

| Target | Result | Run |
|---|---|---|
| Under 600 LUT4 equivalents, no multiplier | met: 443 (373 LUT4, 35 CCU2C), 263 flip-flops with the three pin registers, no multiplier | synth_ecp5 of flash_port alone at 15a279d (runs/flash-ooc) |
| Page buffer in LUT RAM, or in one EBR if that is smaller overall | one DP16KD: the port needs 112 LUT4 fewer and none of the 32 LUT RAMs the buffer takes in LUT RAM | runs/flash-ooc, ba0a95f |
| 167 MHz out of context on four seeds | met: 188.47, 195.69, 197.01 and 197.16 MHz, with the pin registers in the fabric because out of context there is no ball | runs/flash-ooc, 15a279d; runs/ooc, 0701503 (same figures) |
| The port's share of a page under 0.1 ms | met: 8,439 cycles (67.5 us) at most against the specification's 8,520 (68.2 us), 8,320 of them SPI transfer for 260 bytes | tb/unit_flash at 0752517 |
| Every mode change of the specification | met in tb/unit_flash, written from the specification: a command while one runs, buffer writes while busy, a clk_eth reset during a read, a program and an erase on and inside a byte, an access in the first cycle after it, page crossing, golden and jump-page commands with no write enable at the flash, a status that never clears, MISO stuck at 0 and 1, another capacity, 64 and 128 Mbit layouts, timeouts within their bounds | tb/unit_flash at 15a279d, 19 of 19 |
| The serial NOR model checks the protocol | met: write enable, busy, unknown commands, chip select and SCK timing, MOSI setup and hold, cuts inside a byte; its self-test flags 14 planted protocol faults and fails on each of 14 checks removed from it | tb/spi_nor |
| Top level: identification, sector erase, three pages across a sector boundary, read back and verified, golden erase and jump-page program refused, both links matching the model, a clk_eth reset in mid-program with an access in the first cycle after it and the recovery | met in the CI case flash (1,472 bytes compared, the cut program left exactly the 100 bytes taken before the reset) | tb/top flash, CI run of fcc78c2 and runs/release, 49ce957 |
| Flash image with multi-boot clear, next boot address 0, each image in its region, jump page equal to ecpmulti's, the host writing the same primary bytes | met: 5,666 pages and 23 blocks at 0 and at 0x400000, control register 0 0x40000000 in both, jump page at 0xFFFF00 equal to ecpmulti's, and the host script's update of the flash port model (every page read back equal) leaves its primary region equal to the image; the check fails on an image packed with --bootaddr (tools/flash_image.py tests) | runs/release, 49ce957 |
| Pins on R2, W2 and V2 at LVCMOS33, 40 ports, no pin moved, anything else in bank 8 refused | met: the check admits the three flash ports and refuses the kept bank 8 fault and a flash port on another bank 8 ball among 20 planted pin faults | CI pin check; tb/io |
| Growth of the whole design by synthesis | +451 LUT4, +40 CCU2C, +257 flip-flops and one DP16KD against 027a936, which has no flash port | runs/flash-ooc, 06aa60e and ba0a95f |

Known issues 1, 5 and 18 to 21 concern the flash port.

Closure on four seeds
~~~~~~~~~~~~~~~~~~~~~

The release run (runs/release, runs/pnr-full run 20, 49ce957) gives:

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 133.1 | 137.9 | 127.2 | 134.8 | 1.7% (s3) |
| clk_eth | 125.0 | 143.5 | 143.7 | 153.9 | 147.8 | 14.8% (s1) |
| clk_rgmii_rx | 125.0 | 198.8 | 175.5 | 198.3 | 201.2 | 40.4% (s2) |
| clk_rx_a | 120.0 | 170.5 | 174.6 | 175.7 | 156.0 | 30.0% (s4) |
| clk_rx_b | 120.0 | 162.6 | 166.7 | 150.9 | 163.5 | 25.8% (s3) |
| clk_tx | 120.0 | 139.5 | 144.9 | 146.3 | 138.6 | 15.5% (s4) |
| clk_upd | 90.0 | 133.3 | 128.4 | 123.5 | 126.1 | 37.2% (s3) |
| Worst hold slack, ns | | 0.359 | 0.263 | 0.263 | 0.263 | |

Each seed was routed to the end and reported. Seed 2 has the largest least
margin of the four (clk_dp 10.3%, clk_eth 15.0%, clk_tx 20.8%), so it is
the committed seed, whose image the release packs. Its placement is
runs/pnr-full/placement.png. Seed 3 keeps only 1.7% on clk_dp (known issue
17).

Resources
~~~~~~~~~

The requirements' 47,000 LUTs, 154 block RAMs and 80 multipliers estimate
the units they list. The eye scan (two receivers) and the flash port are
additions, so the totals are given with and without them. The additions'
figures are the units' own synthesis (runs/link-ooc at 56484c4, 736 LUT4
equivalents, 398 flip-flops and 10 LUT RAMs per receiver; runs/flash-ooc at
15a279d, 443 LUT4 equivalents, 263 flip-flops and one DP16KD), subtracted
from the whole design, not a separate synthesis without them. By nextpnr's
count, which takes six LUT4 for each LUT RAM, a receiver is 796 LUT4 and the
two additions 2,035. The
whole-design figures are those of the release run of 49ce957 (runs/release;
runs/pnr-full, run 20).

| Figure | Whole design | Without the eye scan and the flash port | Requirements' estimate |
|---|---|---|---|
| LUT4 by nextpnr's count | 46,704 (28,938 logic, 11,220 carry, 4,364 LUT RAM, 2,182 LUT RAM write ports) | 44,669 | 47,000 |
| LUT4 equivalents, LUT4 + 2 x CCU2C (28,938 and 5,610) | 40,158 | 38,243 | 47,000 |
| TRELLIS_COMB | 49,041 | 47,006 | 47,000 |
| DP16KD | 155 | 154 | 154 |
| MULT18X18D | 78 | 78 | 80 |
| Flip-flops | 32,145 | 31,086 | |
| Slices | 30,706 of 41,820 (73%), seed 2 | | |

TRELLIS_COMB also counts the carry cells nextpnr adds (known issue 11). The
flash port's page buffer is the 155th block RAM (known issue 19).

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
point (doc/spec.rst, Receive eye scan). Each pair's target tap survives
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
| Receiver out of context at 160 MHz on four seeds | met: link_rx 188.54, 179.53, 195.43 and 184.26 MHz, link_rx_fifo 173.91, 172.35, 173.28 and 174.61 MHz on clk_rx | runs/ooc, 0701503 (release 1.4 RTL) |

The unit bench (tb/unit_rx) was written from the specification alone and
covers eyes cut at either end of the range, one transition, a pair with no
eye, eyes of 14 and 15 taps, a wide edge window, pairs of nearly equal phase
at a transition and a pair at 5 bit times of skew, G at 2 and 18, repeated
clean scans, frames starting in either sweep and in the descent, requests
and delay writes during a scan, a reset and a clock loss during a scan with
an access in the first cycle after, and held targets through resets
(tb/unit_rx/README.md). The review findings E1 to E4 are in
doc/design_review.rst with the cases that cover them.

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
| Every trailer word matches the model | met in every top-level case: full scale, low level, inside the subspace (clamp), warm-up, held-start burst, CRC failure on the last block, clk_dp reset in mid-symbol, folds lost to clk_dp resets before and after a trailer (lostfold), and the 768-tone run (80 trailers) | runs/release, 51848f9 and 027a936; runs/top-sim |
| ABT at the CRC position after a drop in or after the last block | met: trailer slot zero, ABT in place of C0, C1, EOF (crclast, faults and lock, 4 frames each; tb/link trailer case) | runs/release, 51848f9 and 027a936 (runs/top-sim); runs/link-ooc, tb/link at 4d9878c |
| Trailer in the transmit FIFO before the transmitter reaches it | met: smallest lead 2,220 ns in the 768-tone run, low-water mark 82 entries, and the top-level check fails a run under the specification's 80 cycles (640 ns). The worst case the specification derives, a warm-up symbol whose last 234 pairs come one a cycle with the b FIFO at its bound of 234, is driven in tb/unit_proj and leaves 94.7 cycles | runs/release, 027a936 (runs/top-sim); runs/unit-tests, 19c0a3b; doc/spec.rst, Trailer timing |
| Largest catch-up burst | 225 pairs at one a cycle after a start released with 118 pairs waiting on the later link (about 248 cycles of hold at 0.476 pairs a cycle, worked out, not measured), b FIFO high-water mark 225 of 512 (bound 234); a start held 256 cycles is dropped and counted | runs/release, 51848f9 and 027a936 (runs/top-sim); runs/top-sim, b39606c |

Documents
---------

| Document | Contents |
|---|---|
| doc/spec.rst | rates and sizing, resources, chain parameters, resets and mode changes, update outcomes, receive eye scan and held delays, configuration flash update, numeric formats, residual energy, statistics, unit interfaces |
| doc/interface.rst | ports, link format with the residual trailer, registers with the eye scan's and the flash port's, host protocol, cut symbols and transmit resets, concurrent access |
| doc/pins.rst | pin and bank plan, generated from the Trellis database by syn/pinplan.py |
| doc/clocks.rst | PLL settings and the PLL B loop filter, edge clocks, crossings, reset tree |
| doc/timing.rst | interface budgets with the flash SPI budget, crossing rules and the routed crossing list (tools/crossing_table.py) |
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
| RTL matches the bit-exact model on every output word | met in every top-level case of release 1.4, the flash and powerup cases with both links carrying traffic among them, every trailer word included, with per-pair skews and a 300 ps edge window on every receive pair; the 768-tone run of 2 users x 20 occasions at the minimum spacing | runs/release, 49ce957 |
| 98 M antenna samples a second (32 antennas x 768 tones x 4,000 symbols a second) | met: the full case runs 768 tones with frame starts 30,000 link cycles (250 us) apart, every FIFO below its depth | runs/release, 49ce957 |
| A link that loses lock or fails CRC drops the symbol on both halves and leaves the covariance untouched | met in the faults, crclast, lock and clockloss cases | runs/release, 49ce957 |
| Each domain reset alone in mid-traffic, and an access in the first cycle after each reset ends | met in the resets, dpreset, lostfold and firstaccess cases, every domain, for the eye scan in tb/unit_rx, and for the flash port in tb/unit_flash and the top-level flash case (known issue 20) | runs/release, 49ce957; tb/unit_rx at f018f4f; tb/unit_flash at 15a279d |
| Estimates out within 20 us | met: 3.034 to 4.881 us in every case, 6.686 us at most for a symbol whose start the burst case holds about 248 cycles | runs/top-sim, bd79953 (release 1.4 RTL); runs/release, 49ce957 |
| Relock within 100 us without the host | met: 1,649 link cycles (13.7 us) at most in the lock case, 8.13 us after a 20 us clock stop at the scanned taps in the scan case | runs/top-sim, bd79953 (release 1.4 RTL); runs/release, 49ce957 |
| Basis committed before the user's next sounding | met: 9,903 clk_upd cycles per update in the full case, 13,239 at worst by the cycle count, budget 18,000 | runs/top-sim, bd79953 (release 1.4 RTL); runs/upd-ooc, 172ed9e |
| Line coverage of the testbench at least 90% | met: 95.9% of lines over the CI cases | runs/release, 49ce957 |
| Smoke test on the synthesized netlist | met | runs/release, 49ce957 |
| No unknown control output after reset (Icarus) | met, the flash pins included, and a planted unknown output is reported | runs/release, 49ce957 |
| 154 block RAMs, 80 multipliers, 47,000 LUTs | met by the units the requirements list. With the eye scan and the flash port the LUT4 counts stay within 47,000, and the block RAMs (known issue 19) and TRELLIS_COMB (known issue 11) go over (see Resources) | runs/release, 49ce957; runs/pnr-full, run 20 |
| Every clock met after place and route, hold too, on the committed seed and one of three others | met: every clock and hold on all four seeds (see Closure on four seeds) | runs/release, 49ce957; runs/pnr-full, run 20 |
| Every crossing within its routed bound | met: all 96 crossings within their bounds on every seed | runs/release, 49ce957 |
| Links on the left and right sides at 2.5 V, Ethernet and flash on the bottom side at 3.3 V | not met for Ethernet, which is on the top side at 3.3 V (known issue 2); the links are met, and the flash is on bank 8 at the bottom at LVCMOS33 | doc/pins.rst; runs/io-check, 385deda; tb/io |
| Every port on its pin with its I/O standard | met: 40 ports, the three flash ports on R2, W2 and V2 added with no other pin moved, checked by syn/pinplan.py --check in CI and placed with the committed LPF in every seed of the release run | runs/ci; runs/release, 49ce957 |
| The bitstream packs | met: ecppack --compress of seed 2, 1,450,320 bytes (not committed) | runs/release, 49ce957 |
| The image can be replaced over the host port without a JTAG cable | met in simulation: the flash port, the host update script and the flash image check (see Configuration flash update); not run on a board (known issue 18) | tb/unit_flash and tb/top flash at fcc78c2; runs/release, 49ce957 |
| Planted faults caught | 12 of 12 active rows, one in the LPF, four in the residual arithmetic, two in the eye scan and two in the flash port, and the check passes without a fault | runs/ci, 49ce957 |

Known issues
------------

Every miss, failing check, unbuilt part and known weakness is listed here.

1. The static placer of nextpnr 0.11.1 does not honour region constraints
   (a one-region test made no progress in 300 s, runs/pnr-full), so the
   floorplan fixes the sites of block RAMs and multipliers instead
   (doc/floorplan.rst, 18 block RAMs and 51 multipliers). The heap placer
   honours regions but routes this design poorly (runs/pnr-full, run 6).
   The flash port's logic cannot be anchored near bank 8 either, so its
   pins are launched from fabric flops and follow the engine by a cycle.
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
   model, is within +-0.8 ns. The LVDS receive budget carries +-233 ps for
   the eye scan's one-transition rule at 20 or 30 ps taps, which leaves
   +-183 ps of margin about the eye centre. The flash budget assumes 2 to 8
   ns from the SCK flop through USRMCLK to the MCLK ball, which nextpnr
   does not time, and its MISO setup holds up to 13 ns. None of these
   delays, the tap size or the eye the scan sees has been measured.
6. The netlist run is zero-delay and covers the smoke case on the
   synthesized netlist only. Yosys reads nextpnr's routed JSON, but the
   routed cells TRELLIS_RAMW, IOLOGIC, SIOLOGIC and TRELLIS_ECLKBUF have no
   simulation model, the TRELLIS_COMB RAMW_BLOCK mode and the block RAM and
   multiplier pin muxes are not modelled, and the routed design is built for
   768 tones, against the smoke case's 64 (runs/netlist-sim).
7. A register request accepted in the cycle before its source resets can
   still execute at the destination, with its answer dropped. The
   contract allows it.
8. Out of context the projection misses 167 MHz on seeds 1, 3 and 4 of the
   release 1.4 RTL (159.16, 163.64 and 164.83 MHz, and 169.23 MHz on seed
   2) after three attempts. The third (3f13659) registers the lane's start
   and kill decisions a cycle ahead. The only later change, the power-up
   value of one flop, moved the misses from seed 2 to seeds 1, 3 and 4,
   each on a different path of 4.07 to 4.88 ns of routing, so the figure
   follows where the static placer drops the multipliers and block RAMs
   without the full device's anchors (runs/ooc; runs/proj-ooc). The same
   `make ooc` run meets every other unit's target on four seeds, 93 of 96
   figures. The clock and reset block is timed in the full device only
   (runs/pnr-full, run 20).
9. The Verilator line coverage counts lines, not branches or toggles, and
   three structural files (link_rx_fifo.v, lvds_tx_phy.v, reset_tree.v)
   have no line points.
10. A start held with both halves waiting is dropped after 256 cycles
    (0x100011), because a longer hold would release a catch-up run that
    the projection lanes cannot absorb. In operation no start is held that
    long, and without the limit a run beyond 240 pairs breaks the stream
    (runs/top-sim). The covariance-and-merge bench (tb/front, tb_ready)
    holds four starts through a whole fold or copy and checks that they are
    dropped at 256 cycles, and one start offered late in a fold, which it
    checks is taken when cov_ready rises.
11. nextpnr's TRELLIS_COMB count, which also counts the carry cells nextpnr
    adds, is 2,041 over the requirements' 47,000 LUTs with the eye scan and
    the flash port, and 6 over without them, worked out from the units' own
    synthesis. nextpnr's LUT4 total and the LUT4 equivalents of the
    specification's rule are within 47,000 (Resources; runs/pnr-full, run
    20).
12. The covariance store banks instantiate DP16KD with its output register,
    so their RTL simulation rests on the project's own block RAM model
    (tb/prims/DP16KD.v). That model is checked against yosys's mapping of
    the other memories by the netlist smoke run and against the RTL by
    tb/cov, not against a vendor model or silicon. The I/O register models
    of the flash pins (tb/prims/IFS1P3DX.v, OFS1P3DX.v, OFS1P3BX.v) and the
    USRMCLK model are the project's own in the same way.
13. A clean eye scan at G = 2 reads disturbed about once in 200 scans, by
    the specification's arithmetic (a tap inside a transition that passes on
    one sweep by chance). A disturbed scan changes no delay and can be
    repeated, and from G = 4 the rate is under 1 in 10^7 (tb/unit_rx).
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
17. clk_dp keeps only 1.7% margin on seed 3 (127.2 MHz) and 10.3% on the
    committed seed 2. Seed 3 ends on a reset branch into the merge's start
    (`dp_resets.branch[5].chain.rst_out -> merge_halves.a_start`, six LUT
    levels), whose delay is set by placement. The same path had 15.3% in
    the placement of release 1.3 (runs/pnr-full, runs 17 and 20).
18. The flash update has not run against a flash part or a board. How the
    device behaves on PROGRAMN and after a primary that fails to configure,
    that it loads address 0 and follows the jump page to the golden image,
    is derived from the tools and the device's documented dual boot. The
    release's golden image is the release bitstream itself.
19. The flash port's page buffer takes one DP16KD, so the design uses 155
    block RAMs, one above the requirements' 154, which estimate the units
    they list. The buffer in LUT RAM cost 112 LUT4 and 32 LUT RAMs more
    (runs/flash-ooc).
20. In the top-level flash case the clk_eth reset comes from dropping the
    PLL model's lock with its clocks running, because the model stops its
    clocks on a real lock loss, and the access in the first cycle after it
    is forced onto the port's bus, because the Ethernet path resets too and
    no host request can reach the port then. The reset during a read or an
    erase is covered by the unit bench only.
21. The Python flash model behind the host script's tests completes each
    transfer within one poll, so it does not model a reset inside a byte.
    On a 64 Mbit layout the ecpmulti reference jump page cannot be built
    when both images hold many block RAMs, so tools/flash_image.py fails for
    that layout.
22. The power-up check (make powerup-check) rests on an allow-list of
    findings judged harmless by reading the RTL, several with wildcards
    (runs/powerup). The powerup case does not compare the host frame and
    response counters, the MDIO words, 0x200012 or the relock cycles after
    power-up, and the transmitter ABT counts are compared with the frames
    seen on the pins, which can race with a frame that closes while a read
    is answered.

