# CI run from a clean clone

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
