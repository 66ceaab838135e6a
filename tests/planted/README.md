Planted faults
==============

table.tsv lists the faults that `make planted` puts into copies of the
committed tree, one fault per copy. Each copy runs the checks of
`make planted-check` that read the faulty file, and one of them must fail.
A copy without a fault runs the whole of planted-check (lint, the pin plan
check, every unit testbench and the smoke and faults cases of tb/top), and it
must pass, so that a check failing for another reason is never counted as a
catch.
tools/plant.py draws the lines at random and picks the fault of each line
from its fixed list of operators: six for RTL (swap + and -, swap & and |,
negate an if condition, add one to a sized constant, flip a one-bit literal,
swap < and <=) and two for constraints (halve a frequency, change an
IO_TYPE).

Rows are never removed, except one whose line is gone or that no longer
builds. A fault that is not caught because it cannot change the behaviour
keeps its row with the state `equivalent` and the reasoning in the note
column, and a new row is drawn in its place. Rows are committed before they
are run.

Checks of a fault
-----------------

tools/plant.py picks the checks of each copy from the planted tree itself,
so a new row, a new file or a new testbench needs no edit here. A check
reads a file when its recipe (`make -n`), a file that the recipe names, or
any file in the folder of a testbench that it runs gives one of:

- the file's name (syn/wrasse.lpf in syn/pinplan.py and tb/io/run.sh),
- a wildcard that matches it (`rtl/eth_*.v`, `"$root"/rtl/*.v`),
- for Verilog, the module name, because several benches list modules and
  add the `.v` themselves (tb/cdc, tb/unit_cov, tb/unit_proj, tb/unit_upd).

Documents are not searched, and neither are lines that only copy files,
because tb/eth copies all of rtl/ into its planted folder and names the
files it compiles from there again. Lint and tb/top read every file of
rtl/, so an RTL fault runs lint, the benches that compile its file and the
smoke and faults cases. The unit checks run side by side, the first of them
to fail stops the others, and the top-level cases run only when all of them
pass. A row that no check reads is an error, and so is a check stopped by
a signal from outside or by the one-hour time-out, which shows nothing about
the fault. Choosing too many checks costs only time, and choosing too few
shows as a missed row, which fails the run.
`make planted-list` prints the choice without running it:

| Row | File | Checks |
|---|---|---|
| 1 | rtl/eth_mac_rx.v | lint, tb/eth, then smoke and faults |
| 2 | rtl/upd_engine.v | lint, tb/unit_upd, tb/upd, then smoke and faults |
| 3 | rtl/cov_top.v | lint, tb/cov, tb/front, tb/unit_cov, then smoke and faults |
| 4 | syn/wrasse.lpf | lpf-check, tb/io |
| 9 to 12 | rtl/proj_top.v | lint, tb/proj, tb/unit_proj, then smoke and faults |
| 13, 14 | rtl/link_rx.v | lint, tb/io, tb/link, tb/scan, tb/unit_rx, then smoke and faults |
| 15, 16 | rtl/flash_port.v | lint, tb/flash_dev, tb/unit_flash, then smoke and faults |

A fault in rtl/link_rx.v is given lint, tb/io, tb/link, tb/scan and
tb/unit_rx, and one in a new rtl/flash_*.v file the benches that name it or
a wildcard over it.

Draws
-----

`draw --region NAME` limits the candidate lines to one section of a file,
from its capitals comment (`// NAME`) to the next one.

| Rows | Drawn with | Lines |
|---|---|---|
| 1 to 4 | earlier draws of the whole design and the LPF | eth_mac_rx.v, upd_engine.v, cov_top.v, wrasse.lpf |
| 5 | `draw --count 1 --seed 2024 --region "SQUARES OF H" rtl/proj_top.v` | E_h accumulator, high half at the clear |
| 6 | `draw --count 1 --seed 2024 --region "SQUARES OF C" rtl/proj_top.v` | E_c accumulator, high half at the clear |
| 7 | `draw --count 1 --seed 2024 --region RESIDUAL rtl/proj_top.v` | clamp of E_h - 4 E_c |
| 8 | `draw --count 1 --seed 2024 --region TRAILER rtl/proj_top.v` | trailer entries into the transmit FIFOs |
| 9 to 12 | the commands of rows 5 to 8, in the same order, at 027a936 | the same four lines |
| 13, 14 | `draw --count 2 --seed 2026 --kind rtl --region JUDGE --region "EDGE AGREEMENT" --region CENTRE --region SEQUENCE rtl/link_rx.v` | eye scan: the centre pass's decision strobe, the read address of the result word |
| 15, 16 | `draw --count 2 --seed 2026 --kind rtl --region "BIT ENGINE" --region REFUSALS --region TIMEOUT --region SEQUENCE rtl/flash_port.v` | flash port: the bit engine's cycle count, the timeout timer |

Rows 5 to 8 cover the residual arithmetic of the projection, which no
earlier row reached.

| Row | Fault | Effect |
|---|---|---|
| 5 | `total_addend <= 7'd1` at the clear | E_h reads 2^24 high in every trailer and energy_valid |
| 6 | `coefficient_addend <= 10'd1` at the clear | E_c reads 2^24 high, so E_res is 2^26 low or clamped, in warm-up too |
| 7 | `if (!(residual_high[26]))` | every positive residual reads zero and every negative one passes its low bits |
| 8 | `else if (!(out_state == OUT_TRAILER && !trailer_index[2]))` | the four trailer entries become END entries, and the END or ABORT that closes a frame becomes a sample entry |

All four were caught in the CI run recorded in runs/ci (8 planted, 8
caught, the check clean without a fault). In each copy tb/proj and
tb/unit_proj failed. None of them is equivalent, so the note column is
still empty.

Rows 5 to 8 are gone. The lane index copies of 099690a, merged after the
rows were drawn, moved their lines 15 to 18 lines down, and the CI run of
027a936 stopped on them (line 744 of rtl/proj_top.v is gone, and so on).
The same four commands drew the same four lines again as rows 9 to 12, and
their faults are those of rows 5 to 8.
