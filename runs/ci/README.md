# CI run from a clean clone

## At 6915922, with the planted process-group kill

6915922 adds 7705c1c, which kills every planted check's process group when
its copy is done, and the step-time record below. A clean clone with an
empty HOME passed in 27 min 41 s (1,661 s), alone on the machine: 12
planted, 12 caught, the check without a fault clean, coverage 95.9%.

## At 8be959f, after release 1.3

8be959f is the release commit fcc78c2 with run records, the README and the
planted-fault script's handling of a check stopped from outside. We cloned
it into an empty folder and ran `.ci/run` with an empty HOME. It passed in
27 min 8 s (1,628 s). Nothing else ran on the machine after its first
minute, and its own planted copies, five at a time with six jobs each,
kept the load average at 20 to 33 until the planted step ended. Lines
from its output:

```
175 passed in 334.05s (0:05:34)
ok   smoke (192 s wall clock)
ok   xcheck (four-state check: 0 unknown samples after reset, 458 s wall clock)
ok   faults (402 s wall clock)
ok   flash (139 s wall clock)
ok   scan (215 s wall clock)
12 planted, 12 caught, 0 not caught, check without a fault clean
total                      5680   5449   95.9%  (release target 90%)
```

That is seven minutes above the twenty that CI aims at. The model tests took
5 min 34 s, most of it the flash image test, which places and routes two
small designs while the unit benches and planted copies load the machine.

## At fcc78c2, the release 1.3 commit, on a loaded machine

We cloned fcc78c2 into an empty folder and ran `.ci/run` with an empty HOME
(`env -i PATH=$PATH HOME=<empty folder> bash .ci/run`). It passed in
1 h 11 min 50 s (4,310 s), but the release run of the same commit and a
second CI run of another clone shared the machine from start to end, at a
load average of 27 to 45 on 15 cores, so each step took three to six times
its time on a quiet machine (smoke 862 s, faults 1,103 s, the model tests
589 s). The figure shows the load, not the CI's length. Lines from its
output:

```
175 passed in 588.99s (0:09:48)
ok   flash (289 s wall clock)
fault 15 rtl/flash_port.v:132 shift_constant: caught by unit-flash_dev (flash_dev: 2 failing checks | ...)
fault 16 rtl/flash_port.v:261 swap_plus_minus: caught by unit-unit_flash (12 passed, 7 failed | ...)
fault 13 rtl/link_rx.v:1048 swap_and_or: caught by unit-unit_rx (unit_rx: 2 failing groups | ...)
fault 14 rtl/link_rx.v:1185 shift_constant: caught by unit-unit_rx (unit_rx: 1 failing groups | ...)
no fault: check clean (PASS tb/unit_proj | PASS tb/unit_upd | PASS tb/upd)
12 planted, 12 caught, 0 not caught, check without a fault clean
total                      5680   5449   95.9%  (release target 90%)
```

## Step times at 5e71da8 and the shorter planted step

CI at 85167ae and 3c1f7fb took 24 to 27 minutes. To see where the time went,
we cloned 5e71da8 into an empty folder and ran every CI step there on its
own, one after the other: the Makefile targets, every unit bench, every
top-level case of `tb/top/run.sh ci`, then the planted step as CI runs it.
Other runs shared the machine throughout, so the load average (1, 5 and 15
minutes) at the end of each step stands beside its figure. The same bench
rerun at a similar load came out up to a third longer or shorter, so the
figures rank the steps and are no more exact than that.

| Step | Wall clock (s) | Load at the end |
|---|---|---|
| lint | 5 | 0.9, 0.4, 0.2 |
| lpf-check | 0.2 | 0.9, 0.4, 0.2 |
| doc-check | 0.8 | 0.9, 0.4, 0.2 |
| model-test | 19 | 6.9, 8.7, 13.3 |
| tb/cdc | 126 | 2.1, 1.0, 0.5 |
| tb/cov | 238 | 11.0, 6.9, 3.0 |
| tb/eth | 243 | 6.5, 8.0, 4.4 |
| tb/front | 253 (301) | 8.8, 7.7, 5.1 |
| tb/io | 196 (154) | 13.5, 10.4, 6.7 |
| tb/link | 311 (280) | 13.0, 11.8, 8.3 |
| tb/proj | 249 (332) | 10.3, 11.8, 9.2 |
| tb/queue_room | 152 (198) | 10.6, 11.3, 9.4 |
| tb/scan | 158 (202) | 10.9, 11.2, 9.7 |
| tb/txfifo | 139 | 7.4, 9.7, 9.3 |
| tb/unit_cov | 113 | 10.9, 10.2, 9.6 |
| tb/unit_proj | 100 | 11.8, 10.7, 9.8 |
| tb/unit_rx | 45 | 10.1, 10.4, 9.8 |
| tb/unit_upd | 150 | 13.6, 11.8, 10.4 |
| tb/upd | 232 | 11.0, 12.2, 10.8 |
| the 15 unit benches, summed | 2,705 | |
| smoke, with the Verilator build (about 37 s) | 124 | 10.9, 11.4, 10.7 |
| faults | 232 | 17.4, 14.1, 11.9 |
| xcheck (Icarus) | 136 | 20.1, 16.0, 12.9 |
| residual | 128 | 16.3, 16.7, 13.7 |
| crclast | 88 | 13.4, 15.6, 13.5 |
| scan | 130 | 12.7, 14.8, 13.5 |
| resets | 142 | 8.5, 12.4, 12.8 |
| firstaccess | 45 | 9.6, 12.2, 12.7 |
| checksum | 41 | 8.3, 11.6, 12.5 |
| delay | 59 | 5.7, 10.2, 12.0 |
| burst | 111 | 5.1, 8.5, 11.2 |
| dpreset | 115 | 7.8, 8.4, 10.8 |
| lostfold | 107 | 6.6, 7.7, 10.3 |
| planted checker faults of tb/top | 33 | 9.5, 8.4, 10.4 |
| coverage | 2 | 9.5, 8.4, 10.4 |
| synth | 228 | 5.2, 6.3, 9.1 |
| pack-check | 21 | 7.2, 6.7, 9.2 |
| signoff-test | 79 | 8.9, 7.4, 9.2 |
| planted, 9 copies, 4 at a time | 5,414, failed | 21.4, 23.5, 29.5 |

Figures in parentheses are reruns. A `make planted` started by mistake in
another tree ran beside the first runs of those six benches, and the
reruns, alone at a load of 7 to 13, came out both shorter and longer.
model-test first failed because pytest was missing from the shell, and its
figure is from a rerun after installing it as `.ci/run` does.

Each planted copy ran the whole of planted-check: every unit bench at -j6
and, after them, smoke and faults. The copies of rows 1 and 3 took 2,022 s
and 2,104 s. Row 4 took 955 s although lpf-check fails in a fraction of a
second, because make waits for the benches it has already started. The
copy without a fault spent 39 minutes on the benches, and the one-hour
time-out of tools/plant.py stopped it in the faults case, so the step
failed. The time-out did not stop the copy's processes, which ran on for
another half hour. The load stayed between 20 and 44, most of it from the
four copies with six jobs each.

Under `make -j8 ci` make starts the prerequisites in their order: lint,
lpf-check, doc-check, model-test and the first unit benches, then the
other benches as slots free, and only when the last bench has started the
simulation, synthesis, the sign-off test and the planted step (about 5
minutes in, by the figures above), with pack-check after synthesis. The
simulation ran smoke and then two lanes of 713 s and 620 s. The planted
step was the critical path: three rounds of copies, each of which ran the
2,705 s of unit benches again, so by these figures about four fifths of
the processor time of CI went into it.

### Changes

| Commit | Change |
|---|---|
| abd8bfd | The CI cases run in three lanes after smoke (402, 403 and 393 s by the case times above, against 713 and 620 s), and the Icarus four-state run starts beside smoke. |
| 3c9dcc1 | A fault copy runs only the planted-check targets that read its file (tests/planted/README.md), its unit benches side by side, stopped at the first failure, and smoke and faults only when they all pass. The copy without a fault still runs planted-check whole, with smoke and faults beside the benches. A row that no check reads is an error. Five copies run at a time. |
| 9fc8fe1 | `ci` lists the planted step, the simulation, synthesis and the sign-off test ahead of the unit benches, so make -j8 starts them first. |
| 3abd21c | A check stopped by an outside signal or the time-out is an error, never a catch. |
| 7705c1c | Every process group of a planted check is killed when its copy is done. |

The choice of checks reads the planted tree, so a row in rtl/link_rx.v gets
lint, tb/io, tb/link, tb/scan, tb/unit_rx and the top-level cases, and a
row in a new rtl/flash_*.v file gets the bench that names it. We checked
this in a scratch clone with a stand-in rtl/flash_port.v and a
tb/unit_flash/run.sh that compiles `"$root"/rtl/flash_*.v`
(`make planted-list`):

```
fault 30 rtl/link_rx.v:122: lint unit-io unit-link unit-scan unit-unit_rx then planted-top
fault 31 rtl/flash_port.v:4: lint unit-unit_flash then planted-top
```

No check is moved out of CI. Every active row must still be caught, and the
copy without a fault still runs every unit bench, smoke and faults.

### Bad inputs

In a scratch clone of 7705c1c, a table with row 4, a row in
doc/interface.rst (which only lpf-check reads, as a file it opens) and a row
in tools/ooc.py (which no check reads) failed as it must. `make
planted-list` stopped with an error, and tools/plant.py ran with the copy
without a fault limited to lint to keep the run short:

```
fault 21 tools/ooc.py:22: no check reads the file
make: *** [Makefile:145: planted-list] Error 1

fault 21 tools/ooc.py:22 swap_plus_minus: error no check reads tools/ooc.py, started nothing
fault 20 doc/interface.rst:2 swap_plus_minus: missed pin plan: 37 port bits on 57 balls, all rules hold, started lpf-check
fault 4 syn/wrasse.lpf:33 change_io_type: caught by lpf-check (ERROR: rx_b_data[0] uses LVCMOS25, the plan has only LVDS and LVCMOS33 | ...), started lpf-check unit-io
3 planted, 1 caught, 2 not caught, check without a fault clean
exit 1
```

The second clean-clone run of 9fc8fe1 was stopped after 4 minutes by a
SIGTERM from outside, and tools/plant.py then counted rows 1 and 12 as
caught by `[Makefile:62: unit-eth] Terminated`. Since 3abd21c the same kill,
sent by hand to tb/eth in a scratch run, gives an error:

```
fault 1 rtl/eth_mac_rx.v:117 negate_condition: error unit-eth killed (== tb/eth | make: *** [Makefile:62: unit-eth] Terminated), started lint unit-eth
4 planted, 1 caught, 3 not caught, check without a fault clean
exit 1
```

### Results

| Run | 5e71da8 | This branch |
|---|---|---|
| `make sim` alone | 1,480 s at a load of 25 to 30 | 786 s at 9fc8fe1, load 7 to 11 |
| `make planted` alone | 5,414 s, failed by the time-out, load 20 to 44 | 1,974 s at 9fc8fe1, 8 of 8 caught, load 22 to 34 |
| a fault copy | 955 to 2,104 s, every bench | 2 s (row 4) to 6 min in the CI run of 3abd21c, one to three benches |
| `.ci/run`, clean clone, empty home | not run | 1,257 s at 7705c1c, load 3 to 32 |

The loads differ between the columns, because other runs came and went,
so only the fault copies compare well.

We cloned the branch into an empty folder for each run and ran
`env -i PATH=$PATH HOME=$(mktemp -d) bash .ci/run`, with a time stamp put
on every output line by a pipe and the load read every 30 s.

| Commit | Result | Wall clock | Load (1 min) |
|---|---|---|---|
| 9fc8fe1 | passed, 8 of 8 caught, check without a fault clean | 1,765 s (29 min 25 s) | 21 at the start, up to 44, with a release run on the machine |
| 9fc8fe1 | stopped from outside by SIGTERM after 4 min | | |
| 3abd21c | passed, 8 of 8 caught, check without a fault clean | 1,247 s (20 min 47 s) | 4 at the start, up to 36 |
| 7705c1c | stopped from outside by SIGKILL after 15 min | | |
| 7705c1c | passed, 8 of 8 caught, check without a fault clean | 1,257 s (20 min 57 s) | 3 at the start, up to 32, 5 at the end |

7705c1c carries the CI changes but not the flash port, its benches and case,
or the planted rows 13 to 16, so main's CI is longer: 27 min 8 s at
8be959f (above).

Both stopped runs ended within seconds of another CI run starting on the
machine, and every process of ours died at once, the run script too.

The last run used 14,315 s of processor time, 11.4 cores on average. Its
three long chains ended within 22 s of each other: the simulation at 20:41:08
(20 min 32 s in), the planted step at 20:41:14 and the last unit bench of
the main tree at 20:41:30. The eight fault copies took 3 s (row 4) to 5 min
42 s (row 3), and all of them had ended 7 min 34 s in. The top-level
simulator build took 456 s against about 37 s alone, because it competed
with the planted copies and the unit benches for the processors, so smoke
ended only 10 min 27 s in. The run is now limited by processor time rather
than by one long step. Lines from its output:

```
20:20:36 running: make -j8 ci
20:24:01 fault 2 rtl/upd_engine.v:332 swap_and_or: caught by unit-unit_upd (unit_upd: 2 failing groups | FAIL tb/unit_upd | ...), started lint unit-unit_upd unit-upd
20:24:40 fault 9 rtl/proj_top.v:759 shift_constant: caught by unit-unit_proj (unit_proj: 2 failing groups | ...), started lint unit-proj unit-unit_proj
20:26:18 fault 3 rtl/cov_top.v:110 swap_and_or: caught by unit-cov (... FAIL tb/cov ...), started lint unit-cov unit-front unit-unit_cov
20:26:21 fault 4 syn/wrasse.lpf:33 change_io_type: caught by lpf-check (ERROR: rx_b_data[0] uses LVCMOS25, the plan has only LVDS and LVCMOS33 | ...)
20:28:10 fault 1 rtl/eth_mac_rx.v:117 negate_condition: caught by unit-eth (planted fault (short-pulse): caught, eth_port: 3 passed, 2 failed | ...)
20:31:03 ok   smoke (139 s wall clock)
20:40:37 ok   faults (348 s wall clock)
20:41:08 total                      5478   5253   95.9%  (release target 90%)
20:41:14 no fault: check clean (PASS tb/unit_proj | PASS tb/unit_upd | PASS tb/upd)
20:41:14 8 planted, 8 caught, 0 not caught, check without a fault clean
exit 0 after 1257 s, load 5.33 12.58 17.16
```

Rows 10 to 12 were caught by tb/unit_proj like row 9.

### Not done

- We had no quiet machine. Other runs shared every figure here, and no
  run of 5e71da8 or of this branch was made without them.
- The choice of checks was not compared with a trace of the files each
  bench opens. A bench that compiled a file without naming it would not be
  chosen for its rows, and such a row would show as missed and fail CI.
- The main tree's `make unit` and the copy without a fault run the same
  unit benches on the same commit, about a fifth of the processor time of
  a run. Dropping `unit` from `ci` would remove the repeat, but `make ci`
  in a working tree would then run the benches only on the committed tree,
  so it was left as it is.

## At 85167ae

85167ae folds the planted-expectation loops of tb/top/run.sh into one
helper. A clean clone run the same way, on a quiet machine, passed in
24 min 18 s (1,458 s): every unit bench, every CI case, all 21 planted
checker expectations failing the checker, and 8 of 8 planted faults caught
with the check clean without a fault.

## At 3c1f7fb, release 1.2

We cloned 3c1f7fb (the release commit 027a936 with records, documents and
the redrawn planted rows 9 to 12) into an empty folder and ran `.ci/run`
with an empty HOME (`env -i PATH=$PATH HOME=<empty folder> bash .ci/run`).
It passed in 26 min 29 s (1,589 s). The release run's netlist case shared
the machine for the first 3 minutes, and nothing else ran after that.
Lines from its output:

```
82 passed in 7.78s
PASS tb/queue_room, tb/unit_rx, tb/scan and the other unit benches
ok   faults (355 s wall clock)
ok   scan (141 s wall clock)
ok   lostfold (145 s wall clock)
total                      5478   5253   95.9%  (release target 90%)
no fault: check clean (ok   faults (288 s wall clock) | top: all pass ...)
8 planted, 8 caught, 0 not caught, check without a fault clean
```

The run is 6 to 9 minutes longer than the 15 to 17 minutes of release 1.1
below, against the twenty minutes CI aims at. The planted step runs nine
copies, four at a time, and each runs every unit bench (now with the
receiver bench, the scan bench and the queue-room proof) and the smoke and
faults cases, beside the two CI simulation lanes, which gained the scan and
lostfold cases. We did not shorten it for this release.

An earlier clean-clone run of the release commit 027a936 itself stopped in
the planted step, because rows 5 to 8 named lines of rtl/proj_top.v that
the lane index copies had moved (tests/planted/README.md). Its other steps
had passed.

## Residual faults and the lostfold case, f8d3d14 against 22e2648

f8d3d14 adds four planted faults in the residual arithmetic of proj_top
(tests/planted/README.md), the CI case lostfold and the late-burst case of
tb/unit_proj. We cloned both commits into empty folders and ran
`make -j8 ci` in each, one after the other, and f8d3d14 once more from a
third clone when the load had fallen. Other jobs kept the machine's 15
cores busy through every run (load average 20 to 55), so the figures are
upper bounds that mostly show the load.

| Commit | Planted copies | Wall clock | Load average at the end |
|---|---|---|---|
| 22e2648 | 4 faults and the clean copy | 42 min 6 s (2,526 s) | 38.9, 36.8, 40.3 |
| f8d3d14 | 8 faults and the clean copy | 47 min 15 s (2,835 s) | 6.4, 18.7, 26.1 |
| f8d3d14, again | 8 faults and the clean copy | 28 min 59 s (1,739 s) | 5.4, 14.1, 22.2 |

All three passed. Lines from the first f8d3d14 run:

```
65 passed in 18.04s
ok   lostfold (86 s wall clock)
ok   lostfold: checker fails with residual-figures planted
ok   lostfold: checker fails with lost-trailer planted
total                      5157   4929   95.6%  (release target 90%)
fault 5 rtl/proj_top.v:744 shift_constant: caught (... [Makefile:55: unit-proj] Error 1 ... [Makefile:55: unit-unit_proj] Error 1)
fault 6 rtl/proj_top.v:834 shift_constant: caught (... unit-proj ... unit-unit_proj ...)
fault 7 rtl/proj_top.v:860 negate_condition: caught (... unit-proj ... unit-unit_proj ...)
fault 8 rtl/proj_top.v:1045 negate_condition: caught (... unit-proj ... unit-unit_proj ...)
8 planted, 8 caught, 0 not caught, check without a fault clean
exit 0 after 2835 s
```

The planted step sets the length of both runs. With --jobs 4 the four new
copies wait for the clean copy and the first faults to free their slots,
and each then fails in tb/proj and tb/unit_proj. Faults 7 and 8 were the
last to end. The lostfold case adds 44 to 86 s to the second simulation
lane. By the ratio of these two runs (1.12) the quiet-machine figures of
15 to 17 minutes below would grow to about 17 to 19 minutes, but the two
runs met different loads, so the ratio is only a guide. Neither commit was
timed on a quiet machine.

## At 3770dcf

After the review changes to the testbenches (trailer lead bound, late start
in the ready bench, model-based expectations in tb/proj), we cloned 3770dcf
and ran `.ci/run` with an empty home folder as below. It passed in 15 min
14 s (`exit 0 after 914 s`). A stopped earlier CI run left its
planted-fault copies running for about the first minute, so the figure is
an upper bound. The same lines as at 88dcf8f were printed: 65 model tests,
every unit bench, smoke, faults, resets, firstaccess, checksum, delay,
residual, burst, crclast, dpreset and xcheck with `top: all pass`, 95.6%
line coverage (4,929 of 5,157), 4 planted faults caught and the check clean
without a fault.

## At 88dcf8f

We cloned commit 88dcf8f (release 1.1 at 51848f9 with its run records and
README) and ran `.ci/run` with an empty home folder (`env -i PATH=$PATH
HOME=<empty folder> bash .ci/run`) on this machine with no other jobs
running. It passed in 16 min 36 s of wall clock. Since 273211e the CI set
has gained the top-level cases residual, burst, crclast and dpreset, the
residual checks of tb/unit_proj and tb/proj, the trailer cases of tb/link
and tb/txfifo, the scheduler statistics and held-start cases of tb/front,
and 16 model tests. Lines from its output:

```
65 passed
PASS tb/cdc, tb/cov, tb/eth, tb/front, tb/io, tb/link, tb/proj, tb/txfifo, tb/upd,
     tb/unit_cov, tb/unit_proj, tb/unit_upd
ok   smoke, faults, resets, firstaccess, checksum, delay, residual, burst, crclast,
     dpreset, xcheck   top: all pass
total                      5157   4929   95.6%  (release target 90%)
no fault: check clean
4 planted, 4 caught, 0 not caught, check without a fault clean
exit 0 after 996 s
```

## At 273211e

The same run at 273211e, after the review fixes (first-access probe,
release-summary self-test, DELAYG model removed), passed in 12 min 1 s
with no other jobs running: 49 model tests, every unit bench, the CI
top-level cases, 94.4% line coverage, 4 planted faults caught and the
check clean without a fault (`exit 0 after 721 s`).

## At 98ad0ff

We cloned commit 98ad0ff, the release commit 67a32a4 with later documents and run records,
and ran `.ci/run` with an empty home folder (`env -i PATH=$PATH
HOME=<empty folder> bash .ci/run`) on this machine with no other jobs
running. It passed in 13 min 29 s of wall clock. Lines from its output:

```
49 passed
PASS tb/cdc, tb/cov, tb/eth, tb/front, tb/io, tb/link, tb/proj, tb/txfifo, tb/upd,
     tb/unit_cov, tb/unit_proj, tb/unit_upd
ok   smoke, faults, resets, firstaccess, checksum, delay, xcheck   top: all pass
total                      4946   4671   94.4%  (release target 90%)
no fault: check clean
4 planted, 4 caught, 0 not caught, check without a fault clean
exit 0 after 809 s
```

## At 18cd45c

We cloned commit 18cd45c and ran `.ci/run` as CI does, with an empty home
folder (`env -i PATH=$PATH HOME=<empty folder> bash .ci/run`). It passed
in 18 min 43 s of wall clock. Four nextpnr runs of the full design (run 8)
and other simulations shared the 15 cores during it, so the figure is an
upper bound for a machine without other work. Since the earlier run the CI
set has gained the top-level cases firstaccess, checksum and delay, the
transmit bench (tb/txfifo), the release-summary and reset-assertion cases
of the sign-off self-test, and the model tests of the update outcomes.
Lines from its output:

```
49 passed in 5.72s
PASS tb/cdc, tb/cov, tb/eth, tb/front, tb/io, tb/link, tb/proj, tb/txfifo, tb/upd,
     tb/unit_cov, tb/unit_proj, tb/unit_upd
ok   smoke, faults, resets, firstaccess, checksum, delay, xcheck   top: all pass
total                      4939   4664   94.4%  (release target 90%)
0 case(s) failed                           (sign-off script self-test)
no fault: check clean
4 planted, 4 caught, 0 not caught, check without a fault clean
exit 0 after 1123 s
```

A run of `make -j8 ci BUILD=<folder>` from the working tree failed the
planted-fault step at the same time, because BUILD on the make command
line reached every planted copy through MAKEFLAGS and all copies wrote into
one folder. The planted target has set BUILD for its copies since.

## At d7b08ce

We cloned commit d7b08ce into /tmp and ran `.ci/run` as CI does, with an
empty HOME and CI=true (`env -i HOME= PATH=$PATH CI=true TMPDIR=/tmp bash
.ci/run`), on this machine with no other jobs running. It passed in 7 min
12 s of wall clock (65 min of processor time). Lines from its output:

```
37 passed in 2.75s
PASS tb/cdc, tb/cov, tb/eth, tb/front, tb/io, tb/link, tb/proj, tb/upd,
     tb/unit_cov, tb/unit_proj, tb/unit_upd
ok   smoke, faults, resets, xcheck          top: all pass
Info: Program finished normally.           (nextpnr --pack-only)
0 case(s) failed                           (sign-off script self-test)
no fault: check clean
4 planted, 4 caught, 0 not caught, check without a fault clean
```

An earlier run at e979e44, before the planted-fault check ran its
fault-free baseline, took 5 min 30 s.

## 49ce957

A clean clone of 49ce957 passed `.ci/run` with an empty home in 1,019 s
(16 min 59 s), beside the release run of the same commit (load up to 28):
every top-level case with the new powerup case, the power-up check, the
sign-off self-test with the decoded-level case, and 12 of 12 planted faults
caught with the clean copy clean.

## a53b85c and 0701503, alone on the machine

A clean clone of a53b85c (the release 1.4 RTL with its records) passed
`.ci/run` with an empty home in 905 s (15 min 5 s), and a clean clone of
0701503, which changes documents only, in 891 s (14 min 51 s). A clean
clone of bd79953, with the records and notes that follow, passed in 893 s,
and one of 3d79717, after the release 1.4 top-level record, in 864 s.
Each ran alone on the machine, one after the other. Lines from the 0701503 run:

```
175 passed in 133.54s (0:02:13)
ok   smoke (133 s wall clock)
ok   xcheck (four-state check: 0 unknown samples after reset, 184 s wall clock)
ok   faults (244 s wall clock)
ok   powerup_0 (15 s wall clock)
12 planted, 12 caught, 0 not caught, check without a fault clean
total                      5690   5459   95.9%  (release target 90%)
rc=0 secs=891
```
