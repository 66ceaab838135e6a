# Receive eye scan unit testbench

The bench drives one receiver (link_rx behind link_rx_fifo, with lvds_rx_phy
and the DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF models of tb/prims) from a
forwarded 240 MHz clock and four data pairs, bit by bit. Its checks come from
the specification's receive eye scan and from the interface's receiver
registers, lock and concurrent access. They were written without reading the
scan RTL. The mismatches its first runs found are recorded in
runs/unit-tests.

`tb_unit_rx.v` plays a command script. The word source sends training groups
back to back, and a full incoming symbol frame (24,776 words, 48 blocks, good
CRC) in place of a group when the script asks. Each pair leaves its bits a
skew after the clock edge, in whole bits plus a fraction of a UI (2,083 ps).
A pair can also carry random bits everywhere, or only while its tap lies in a
chosen set, which gives a bench-made eye. The DELAYF tap size and the edge
window come from the link models (`+delayf_tap_ps`, `+edge_window_ps`,
`+edge_seed`). The bench follows every pair's tap from the LOADN, MOVE and
DIRECTION pins and logs each step, each register access, lock changes and the
FIFO entries. Register accesses change the address three cycles before they
raise valid, as early as the register crossing can.

`scan_cases.py` writes the scripts and checks the logs. Its eye model puts a
data change at every tap t where skew + t x tap size is a whole number of
UIs. A tap passes if the sample lies at least half the window from every
change and fails if it lies closer. A tap within 2 ps of that boundary may go
either way. The specification's centre rule is coded once from its text and
applied both to the bench's map and to the map the receiver reports. The eye
centre of a bounded run lies half a UI from both changes. For the
one-transition rule it lies half a UI from the change, on the side the
receiver chose.

```
make unit-unit_rx           # every case, about 50 s with the build on 4 cores
```

Outputs go to `build/verif/unit_rx/cases/CASE/` (script, log, check,
figures).

## Cases

Tap sizes and windows are in ps. G is the number of groups judged per tap.

| Case | Tap | Window | G | What it covers |
|---|---|---|---|---|
| eyes25, eyes20, eyes30 | 25, 20, 30 | 300 | 16 | bounded eye between runs cut at tap 0 and tap 127, one transition with the centre below and above it, a failing run touching tap 127, a frame after the scan |
| margin25, margin20, margin30 | 25, 20, 30 | 1,720, 1,793, 1,648 | 16 | bounded eyes of 15 taps (accepted) and 14 taps (margin under 7), failed pairs back at their targets |
| widewindow | 20 | 1,560 | 16 | one transition with a wide window, point within 7 taps of the failing run (outcome 3, rule bit set) |
| worstphase30, worstphase20 | 30, 20 | 32, 680 | 16 | one transition at the four phases with the largest error of the 42-tap step on the bench's model (230.5 and 218.5 ps) |
| randompair | 25 | 300 | 2 | a pair carrying random data, no passing tap |
| widerthanui | 25 | 2,300 | 2 | window wider than the UI, no passing tap on any pair |
| nearphase0, nearphase1 | 25 | 300 | 16 | pairs 50 ps apart at one transition ending on opposite sides, with 5 bits of pin skew, so the hunt sees 6 bits; a frame after the scan |
| glimits | 25 | 300 | 18, 2 | G written as 0, 1, 19 and 31 (read back 2, 2, 18, 18), no steps on a G write, scans at 18 and 2 |
| repeat25_g4_1, repeat20_g4_2, repeat30_g4_3 | 25, 20, 30 | 300 | 4 | 12 scans each of a clean idle link with different seeds, none disturbed |
| repeat25_g2_4 | 25 | 300 | 2 | 12 scans of a clean idle link; a scan that reads disturbed must move no pair |
| frameup, framedown | 25 | 300 | 16 | a frame starting at tap 50 of the up sweep and tap 70 of the down sweep: disturbed, every pair back, the frame not accepted, the next frame passed |
| framedescent | 25 | 300 | 18 | a frame starting in a descent of 127 taps covers both sweeps (every pair outcome 1, not disturbed) |
| framerequest | 25 | 300 | 2 | a scan requested inside a frame: ABORT entry, 0x00011 up by one, 0x00014 unchanged |
| ignored | 25 | 1,720 | 16 | a scan request with G = 5 and a delay write during a scan: status 0, G and target kept, scan not restarted |
| rules | 25 | 300 | 16 | two equal bounded runs (lower taken), a wider upper run, outcome 2, a one-transition tie (f0 = 127 - f1, centre floor((f0 + f1) / 2) + 42) |
| abandon | 25 | 300 | 4 | soft reset in the up sweep, clock loss in the down sweep, each with a status read in the first cycle after; a reset with a scan request in the first cycle after; a clock loss with a delay write in the first cycle after |
| held | 25 | 300 | | targets at 127 through two soft resets and two clock losses, tap 21 outside some eyes, relock time; a read and a write in the first cycle after |
| phases20_*, phases25_*, phases30_* | 20, 25, 30 | 300 | 16 | random phases and whole-bit skews, two scans each, a frame after |
| lockmap25, lockmap20, lockmap30, lockmap25_1720 | 25, 20, 30, 25 | 300, 1,720 | | the bench's eye model against the link models, lock at every tap set by delay writes, no scan |
| monitors | 25 | 300 | | the testbench's own monitors on bad inputs |

## Checks

Every scan is checked for:

- the step sequence of every pair: down from its tap to 0, 127 up, 127 down,
  then up to its end tap and no further, all pairs in the same cycles;
- times against the cycle table, each within 16 cycles: first up step at
  8d + (20 + 4G), every judged tap 20 + 4G within 2 cycles, tap 127 twice
  that, sweeps ending at 8d + 256(20 + 4G), the first step after them within
  520 cycles, done after the last step and within the table's total;
- the receiver out of lock 8 cycles after the request and until done, lock
  within 40 cycles of the last step (step slot, 12-cycle refill, three groups,
  8 to spare) where every end tap lies in an eye;
- no FIFO entry from 32 cycles after the request to done;
- 0x00005 (G, bit 0), 0x00006 (done, disturbed, abandoned, failed pairs,
  scans done), the four delay registers (end tap applied and as target),
  0x00025 not decoded;
- per pair, the pass map against the bench's, the outcome against the
  bench's, and run, centre, outcome and rule bit against the rule applied to
  the pair's own map;
- per pair with a physical eye, the centre within 3 taps of the eye centre
  (bounded rule) or within 240 ps (one-transition rule).

After each reset every pair must step from 21 to its target and no further, 8
cycles a step, and lock must come after the last step and within 40 cycles of
it. The access in the first cycle after a reset must be answered within 8
cycles with the value the interface gives.

Each check was seen to fail on a planted wrong expectation. `scan_cases.py
self-test` runs them all on the logs of the run and fails unless each adds
its own error. Two of them feed the checker a log with an unparsed line and
one cut short.

| Check | Planted bad input |
|---|---|
| bounded centre within 3 taps | bound set to 0 taps |
| one-transition centre within 240 ps | bound set to 150 ps (eyes20) |
| pass map | bench's eye of pair 0 moved by 3 taps |
| outcome against the bench | outcome 0 expected for a 14-tap eye |
| run, centre, outcome, rule bit against the pair's own map | rule with a 41-tap step; margin of 6 taps; rule bit never set |
| 0x00006 | failed pair 0 expected; disturbed bit not expected; one more scan counted |
| judged tap, tap 127, first up step | G of 17 and 13 expected for a scan at 18 |
| step sequence | descent from one tap higher |
| end of sweeps, result phase, whole scan | tolerance of -1 cycle; result phase of -100 and -600 cycles |
| steps to the end tap every 8 cycles | 4 cycles expected |
| delay registers after a scan | accepted pair one tap higher |
| steps before done, out of lock during the scan | done moved 200 cycles earlier, 3,000 later |
| pairs swept together | pair 3 a cycle late |
| out of lock after the request | request 1,000 cycles earlier |
| lock after the last step | bound of 0 cycles; lock moved 2,000 cycles earlier; relock expected without eyes |
| 0x00025 not decoded, result word fields | 0x00024 taken as undecoded; one field only |
| ABORT, 0x00011, 0x00014 at a request in a frame | ABORT expected without a frame; counters not read before |
| no FIFO entry during the scan, frame not accepted | window from the request on; window to the end of the log |
| frame after a scan | END expected as START |
| ignored accesses | status 1 expected; count, G and target changed |
| abandoned status, G kept, steps after the reset | scan counted; pair 1 target and G changed |
| first access within 8 cycles | bound of -1 cycle |
| held: first read, steps, step time, lock, status | tap 22 after LOADN; target 126; 4 cycles a step; lock moved; count changed |
| configuration reads, write status | G of 15; status 1 expected |
| no steps on a G write | the check moved onto the delay writes |
| lock map | bench's eye moved by 2 taps |
| testbench monitors (MOVE width and gap, poll, lock, tap and answer time-outs) | the monitors case: MOVE forced high 2 cycles and again after 3, a poll, lock and tap wait that cannot end, an access never presented |

## Results

`make unit-unit_rx` on main at f018f4f (receiver at 56484c4) passes all 40
cases, and the self-test catches every one of its 53 planted inputs. The
run took 2 min 20 s together with the link, I/O and scan benches on 4
cores.

Scan times in clk_rx cycles. The sweeps end 1 cycle after
8d + 256(20 + 4G) in all 88 scans.

| Case | G | Descent | Sweeps | Whole scan | Table, at most |
|---|---|---|---|---|---|
| eyes25 | 16 | 98 | 22,289 | 23,645 (197.0 us) | 24,056 (200.5 us) |
| glimits | 18 | 21 | 23,721 | 25,015 (208.5 us) | 26,104 (217.5 us) |
| glimits | 2 | 97 | 7,945 | 9,240 (77.0 us) | 9,720 (81.0 us) |
| framedescent | 18 | 127 | 24,569 | 26,102 (217.5 us) | 26,104 (217.5 us) |

Lock came 14 to 17 cycles after the last step in all 82 scans that ended in
eyes. After a soft reset or a clock loss with every target at 127, the 106
steps took 841 cycles and lock came 853 to 855 cycles (7.11 to 7.13 us)
after the release, against the specification's 848 cycles (7.1 us) of
steps.

Centring error, chosen centre minus the bench's eye centre:

| Tap | Rule | Pairs | Largest error |
|---|---|---|---|
| 20 ps | bounded | 18 | 15 ps (0.8 taps) |
| 20 ps | one transition | 70 | 219 ps (10.9 taps) |
| 25 ps | bounded | 58 | 15 ps (0.6 taps) |
| 25 ps | one transition | 50 | 14 ps (0.6 taps) |
| 30 ps | bounded | 78 | 19 ps (0.7 taps) |
| 30 ps | one transition | 6 | 231 ps (7.7 taps) |

Over every phase and every window from 20 to 700 ps in 4 ps steps the
bench's own model of the rule gives at most 232.5 ps at 30 ps, 220.5 ps at
20 ps and 20.5 ps at 25 ps, inside the specification's 233.3, 221.7 and
20.8 ps.

None of the 12 clean scans at G = 2 in repeat25_g2_4 read disturbed, nor
any of the 36 at G = 4. Before the receiver was complete the scan at G = 2
read disturbed in 3 of 300 clean scans with a 300 ps window (receiver at
92d80c9, the repeat script under 25 seeds), in line with the specification's
rate of 1 in 200. The G = 2 case therefore accepts a disturbed scan
but then requires every pair to keep its target.

## Not checked

- Both links scanned at once, and the other link's FIFO during a scan,
  because the bench has one receiver. The top-level scan case scans both
  links at once.
- The scan's logic budget and its timing out of context (runs/link-ooc).
- 0x00006 bits 15:8, failed pairs and results after a disturbed scan, the
  results of an abandoned scan, and the run and centre fields of a pair
  without a centre, which the specification leaves open.
- Counters other than 0x00011 and 0x00014, which are read only in
  framerequest, and the relock counter 0x00015.
- Bit slips and word phases in 0x00000 after a scan. The frame after the scan
  stands for them, with every sample compared.
- The clock supervision. The bench stops the forwarded clock and drives
  rst_rx and the divider reset itself.
- A frame that starts after the sweeps, during the result phase or the steps.
- Scans at G other than 2, 4, 16 and 18, and windows other than those above.
