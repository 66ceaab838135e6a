# Unit tests from the specification

Four testbench folders check the crossing modules, the covariance
accumulator, the update engine and projection, and all four pass. We wrote their expectations
from doc/spec.rst, doc/interface.rst and the unit contracts, and took every
arithmetic result from the bit-exact model (model/wrasse/fixed.py) at run
time, never from the RTL. Each run.sh generates its stimulus and expected
words into build/verif/, simulates, and then shows that its checks fail on
planted faults. It exits with 1 on any failure or on a missing tool or file.

| Folder | Simulator | Reference | Run time here |
|---|---|---|---|
| tb/cdc | Icarus Verilog 13.0 | contracts of the crossings | 66 s |
| tb/unit_cov | Verilator 5.046 | fixed.partial_sums, fixed.fold | 77 s |
| tb/unit_upd | Icarus Verilog 13.0 | fixed.update with fixed.ITERATIONS | 50 s |
| tb/unit_proj | Verilator 5.046 | fixed.project, fixed.basis_word, residual formulas of the specification | 57 s |

Each folder runs with `make unit-<folder>` or `sh tb/<folder>/run.sh`.

## What the testbenches do

**Crossings.** The FIFO and handshake testbenches run two free clocks of
unrelated periods (8.0/8.33 ns, 8.33/8.0 ns, 11.1/8.0 ns and 8.0/11.1 ns), with
random stalls on both sides. Every reset goes through cdc_reset_sync. A
scoreboard numbers every FIFO word and every handshake request. It treats the
time from the first hold on either side until both have left hold as one
reset episode, and it checks the following:

- FIFO words arrive in order, with their data, at most once, and none is lost outside an episode.
- No word written before an episode is read after it, and no read happens after the reader's own hold within an episode.
- A request is executed at most once, and never after an episode if it was issued before it.
- Every answer belongs to the outstanding request and carries that request's result.
- Every request outside an episode is answered, and the source is ready again after every episode.
- wr_full is high during wr_hold and wr_rst, rd_empty is high during rd_hold, and src_ready is low during src_hold and src_rst.
- dst_valid comes at most in the first cycle of dst_hold.
- Every episode is seen by both sides and ends.

Each side is reset alone 12 to 15 times in mid-traffic, with a transfer
offered in the first cycle after the reset. In a third of the resets the
writer or source keeps offering all through it. Further cases cut one
transfer at every offset from 0 to 23 cycles by each side, reset a FIFO while
it is full, fill a FIFO to full and drain it, check wr_level and rd_level at
rest, and stop either clock. When the destination clock stops, the source
sees no answer and stays busy for 4,096 cycles, the register crossing's
timeout. When the clock returns, exactly one answer arrives. A reset requested
while a clock is stopped takes effect when it returns, and it drops the request
without an answer. Two builds use a stand-in for cdc_sync (tb/cdc/cdc_sync_late.v)
in which a bit that changed in the last cycle may resolve one edge late. A
third testbench checks that cdc_sync delays by exactly two edges and that
cdc_reset_sync is asserted at power-up, changes only at clock edges, asserts
within three edges and releases on the third edge.

**Covariance accumulator.** A command script drives the avg stream at the
in-frame rate. Groups start 134.4 cycles apart, and the 16 entries of a group
come one a cycle or one every two cycles. The script also drives folds and
copies. The testbench compares fold_new_exponent, fold_new_max_r and all 528
copy words, with their addresses and copy_done, against fixed.fold. It runs
four users over three occasions, a symbol aborted halfway and one aborted
after its last group, a reinitialized user (fold_valid 0 with a random
exponent and max_r), forgetting factors 0, 1 and 131,071, and a 30 dB fall in
power. In that last case the model's exponent goes from 21 to 16 and the RTL
follows it. Two 192-group symbols run at full scale: one with every component
-65,536, which gives the largest 42-bit sums, and one with random signs. A
reset of clk_dp in mid-symbol is followed by a copy, which must return the
store unchanged, and a fold, which must continue from the state before the
reset. The CI scripts use 16 groups (TONES 64) elsewhere.

**Update engine.** There are 12 cases: rank 4 from the initial or a random
basis, full rank, zero, rank one (full scale and a peak of 300), rank two,
full-scale mantissas with random and all-negative signs, and a tiny rank 4.
The generator stops if the model commits a column whose squared norm is below one half.
Each case writes the input buffer in shuffled order, and the testbench reads
all 129 output words in shuffled order. It checks the header and its
degenerate-column count, the time from commit to result in clk_upd cycles
against 18,000, the registers (counts, cycle figures, status 2 for unknown
addresses, clear on write), and busy and result-ready around each update. The
reset cases are:

- rst_upd mid-update, then a bus access in the first cycle after it and an update as soon as busy falls.
- rst_dp mid-update with writes and commits offered during the reset, then a commit without rewriting the buffer, which must give the buffered case's result.
- rst_dp while a result waits for its release.

**Projection.** A script drives the ls stream, with a tone every 33.6 cycles
and pairs one or two cycles apart, and the scheduler fields, which carry
random values outside sym_start. A commit engine runs beside the script, so a
commit can land mid-symbol. The testbench records every transmit FIFO, basis
queue, basis copy and host-read word, and the script compares them against the
model. The short script (TONES 64) covers the following:

- The initial basis.
- Warm-up bypass with H0 bit 8.
- Committed bases with and without a basis frame.
- A commit during a symbol of the same user, used from the next symbol, and one for another user.
- Aborts at tone 32 and tone 3, where any prefix of the samples followed by ABORT is accepted.
- A basis with components at the ends of the 18-bit range and full-scale input, to reach every saturation.
- A reset of clk_dp at tone 32, then a host read in the first cycle after the reset and later symbols on the surviving store.
- Resets of clk_dp during a broadcast and during a commit with a basis frame. Other users keep their bases, and the cut user goes on from the initial basis, as the scheduler's valid bit asks.
- Basis copies of committed and initial bases, one of them in the middle of a symbol.

The residual-energy checks take E_h, E_c and E_res from the specification's
formulas, computed in the script itself (c = sat(round(q^H h, 17)),
E_res = max(0, E_h - 4 E_c), E_c = 0 in warm-up), not from the model. Every
symbol that ends with sym_end must carry the four trailer entries
{R0, R1} to {R6, R7} between its last sample and its END on both links, and
must give exactly one energy_valid with its user, E_h and E_res after its
sym_end. An aborted or reset symbol must give neither. A missing or wrong
trailer is reported per frame, and the rest of the stream is still checked.
The residual cases are:

- h = 1,000 on every antenna against DFT column 0 of the initial basis, which gives c = 2,828 and exactly 9,664 of 32,000,000 per tone outside the subspace.
- Channels inside a committed subspace, one drawn so that E_h - 4 E_c is negative and must clamp to zero and one with a small positive residual.
- Full-scale samples, where E_h = TONES x 32 x 2 x 32,767^2 exactly, projected, saturating c on the extreme basis, and in warm-up.
- A low-level symbol (samples of a few LSB), projected and in warm-up.
- An abort 10 cycles plus 1 to 3 after the last pair, which must leave no trailer entry and no energy_valid.
- Three symbols back to back, each started in the cycle after proj_ready allows.
- Catch-up bursts, where the first 240 pairs come one a cycle and the rest at the in-frame rate. One follows back-to-back symbols, two follow 1,000 idle cycles, and one starts as soon as proj_ready allows after a catch-up symbol.
- The first symbol after power-up and after each clk_dp reset.
- A warm-up symbol whose last 234 pairs come one a cycle, which fills the b FIFO to its bound just as the last pair arrives (see Trailer margin below).

The 768-tone script adds full scale with saturated c (E_h - 4 E_c near
-1.9e14, which needs the 50-bit difference), full scale in warm-up, a
catch-up burst, an abort after the last pair and a clamped channel inside the
subspace. For every symbol the check prints the cycles from the last input
pair to the first trailer entry on each link and to energy_valid, and from
the last sample entry to the first trailer entry.

The check is tested on its own before the design runs. It must pass a
record built from the expectation, and it must fail the same record against
an expectation with the factor 1 in place of 4, the record without its
trailers, and the record with an energy_valid after an aborted symbol. The
run also checks the design's record against the factor-1 expectation, which
must add trailer or energy errors.

A reset drops the whole content of the unit, including the tail of a symbol
whose input has ended. The script therefore lets the previous symbol leave
before these resets, and the frame that a reset cuts may stop anywhere.

A TONES 768 build runs three 768-tone symbols at the in-frame rate, with no
sample lost.

## Results

| Test | Cases | Result |
|---|---|---|
| tb/cdc, committed design | 15 runs (6 FIFO, 4 handshake, 1 synchronizer, 4 with late bits) | pass |
| tb/cdc, planted faults | 10 | 10 caught |
| tb/unit_cov | 38 symbols, 35 folds, 21 copies | pass |
| tb/unit_cov, wrong word and planted faults | 1 + 3 | 4 caught |
| tb/unit_upd | 12 cases and 3 reset cases, longest 9,838 clk_upd cycles | pass |
| tb/unit_upd, wrong word and planted faults | 1 + 2 | 3 caught |
| tb/unit_proj, before the residual checks | 18,210 + 36,873 entries per link, 304 + 67 per basis queue, 896 copy words, 10 reads | pass |
| tb/unit_proj, wrong sample and planted faults | 1 + 5 | 6 caught |
| tb/unit_proj, b FIFO bound 233 and margin 95 against the design record | 2 | 2 caught |

The planted faults are edits of a copy of one RTL file, listed in each
run.sh. A fault counts as caught only if it fails a check that the committed
design passes. The wrong words are flipped expected bits, and their own error
message must appear.

## Residual-energy checks on the projection with its residual path

We ran `make unit-unit_proj` with the testbench at commit c7606c9 on the RTL
of main at 08464d6, which has the residual path in proj_top. Everything
passes, and it took 57 s.

| Check | Result |
|---|---|
| Checker self-test | pass |
| Short script, 37 symbols (32 good, 3 aborted, 2 reset) | pass, 32 trailers per link and 32 energy_valid |
| 768-tone script, 8 symbols (7 good, 1 aborted) | pass, 7 trailers per link and 7 energy_valid |
| Factor 1 on E_c against the design record | caught |
| Wrong sample and planted faults 1 to 5 | 6 caught |

Cycles of clk_dp from the last input pair to the first trailer entry, which
is written in the same cycle on both links, and to energy_valid, and from
the last sample entry to the first trailer entry:

| Case | Tones | Trailer | energy_valid | Gap |
|---|---|---|---|---|
| Projected symbols at the in-frame rate, inside the subspace, full scale, low level, back to back, after resets | 64 and 768 | 292 | 291 | 2 |
| Random channel of user 12 and the symbol after the late abort | 64 | 296 | 295 | 2 |
| Extreme basis with a basis copy in mid-symbol | 64 | 319 | 318 | 2 |
| Warm-up (bypass), also at full scale and at a low level | 64 and 768 | 66 | 65 | 2 |
| Catch-up burst, projected | 64 | 446 | 445 | 2 |
| Catch-up burst after a catch-up symbol | 64 | 432 | 431 | 2 |
| Catch-up burst, projected | 768 | 292 | 291 | 2 |
| Catch-up burst, warm-up | 64 | 162 | 161 | 98 |

energy_valid comes one cycle ahead of the first trailer entry in every
case. The trailer trails the last sample by 2 cycles except in the 64-tone
warm-up burst, where the b FIFO still drains after the last pair. Its 98
cycles are inside the specification's bound for that case (F - 48 cycles,
at most 186 since the held-start limit; the bound read 162 cycles when
this was run).
The symbols aborted 13 (short script) and 12 (768 tones) cycles after their
last pair gave no trailer entry and no energy_valid.

As a cross-check outside the testbench, we compared the script's own c,
E_h and E_res with fixed.coefficients and fixed.residual of the model on
300 random cases (scales of 2 to full scale, random and extreme bases), and
its trailer entries with link.trailer_words on four figures. They agree.

## Trailer margin at the b FIFO bound

The specification derives the trailer's worst case for a warm-up symbol
whose b FIFO holds F = 234 entries, its bound, when the last pair arrives.
The trailer is then written F - 48 = 186 cycles after the last sample
entry, and the 128-entry start threshold of the transmit FIFO (266.7 clk_dp
cycles of link time) leaves a margin of 80.7 cycles over the 80 that the
specification asks for. No symbol in the design ends in such a run, so the
case was only derived. We now drive it at the projection input.

The script sends a warm-up symbol whose tones come at the in-frame rate with
one pair every two cycles, so the b FIFO empties in every idle cycle, and
whose last 234 pairs come one a cycle (the last 10 pairs of tone 49 and
tones 50 to 63, or 758 to 767 at 768 tones). The testbench keeps the
specified b FIFO level beside the RTL's (one entry more for every pair, one
less in every cycle without a pair) and records both high-water marks per
symbol. The check now fails a run in which:

- the RTL's mark differs from the specified level for any symbol,
- the late-burst symbol's level does not reach 234 or the RTL's mark passes it,
- a trailer follows its last sample entry by more than 186.7 cycles (266.7 - 80) on either link.

We ran `make unit-unit_proj` with this testbench on the projection RTL of
73a7c73, unchanged on main at 22e2648. Everything passed, in 109 s.

| Case | Tones | b FIFO mark | Last pair to trailer | Gap | Margin (cycles) |
|---|---|---|---|---|---|
| Late burst, warm-up | 64 and 768 | 234 of 234 | 250 | 172 | 94.7 |
| Catch-up burst, warm-up | 64 | 240 | 162 | 98 | 168.7 |
| Every projected symbol | 64 and 768 | 1 to 240 | 292 to 446 | 2 | 264.7 |
| Every other warm-up symbol | 64 and 768 | 16 | 66 | 2 | 264.7 |

The trailer comes at T + F + 16 = T + 250, as the specification states,
and nothing is lost: every sample, trailer word and energy_valid of the
symbol matches. The last sample entry comes at T + 78 rather than the
T + 64 of the in-frame rate, because the reorder still writes the burst's
tones after the last pair, so the measured margin is 14 cycles larger than
the derived one. The RTL's b FIFO mark equals the specified level on all
49 symbols of both scripts. The catch-up bursts of 240 pairs at a symbol
start predate the held-start limit and pass the 234-entry bound, which is
why only the late-burst case is held to it.

Both checks were seen to fail on the same record. With the bound given as
233 the late burst is refused ("b FIFO mark 234 and specified level 234,
the case must reach the bound of 233 and not pass it"), and with the margin
raised to 95 cycles, above the 94.7 measured, it is refused as well. run.sh
repeats both in every run, and the checker self-test fails a record whose
mark is one over the bound or one below the specified level.

By hand, outside the scripts, we also ran a late burst of 240 pairs, the
lanes' limit. Its b FIFO reached 240, the trailer came 178 cycles after the
last sample entry and the margin was 88.7 cycles. That input is beyond the
specification's bound, which the held-start limit enforces.

## Residual-energy checks on the projection without a trailer

We ran `make unit-unit_proj` with the testbench at commit ffb00ea on the RTL
of main at 274fb50, whose projection has no trailer and no energy ports. The
testbench at that commit tied those ports off for such a build, so that the
other cases still ran. It took 54 s.

| Check | Result |
|---|---|
| Checker self-test | pass |
| Samples, headers and closes, 768-tone script | pass |
| Samples, headers and closes, short script | fail, catch-up after catch-up (below) |
| Residual, short script | fail, 94 errors: no energy_valid for any of the 32 good symbols, no trailer on 31 of them per link (the broken one counts as a stream error) |
| Residual, 768-tone script | fail, 21 errors: no trailer and no energy_valid on 7 good symbols |
| Factor 1 on E_c against the design record | not caught, because the record has no trailer |
| Wrong sample and planted faults 1 to 5 | 6 caught |

The catch-up burst that starts two cycles after the sym_end of a 64-tone
catch-up symbol breaks the projection. Tone 8 of that symbol comes out wrong
on both links, and the next symbol, 3,000 cycles later, starts with wrong
samples and stops after 896 of its 1,024 sample entries without an END:

    ERROR txa frame 35 sample 128: 0fc6408ef, expected 001adfee4
    ERROR txa frame 36 sample 0: 000d50b3b, expected 0f75c0664
    ERROR txa frame 36: 896 sample entries, expected 1024 and the trailer

The previous symbol's END was written 445 cycles after its last pair, so
its last tones were still in the lanes when the burst arrived. The same pair
of symbols passes with 200 idle cycles between them, and a burst after
back-to-back symbols at the in-frame rate passes too. With 768 tones the lanes
have caught up long before a symbol ends, and incoming frame starts are at
least 250 us apart, so we have not seen the case at that size. The case
stays in the short script, and it passes on the projection with its residual
path (above).

## Fixed since the first run: the eye-scan receiver

The first runs of tb/unit_rx, against the receiver at 92d80c9 to d0cfda1,
found four mismatches with the specification, all fixed by 56484c4:

- The result words did not read back. The receiver decoded bus_valid
  combinationally, and the bench drives it at the clock edge, so Verilator
  saw the decode a cycle late and answered at once with a partly filled
  word. The receiver now takes bus_valid and bus_write inside its clocked
  processes.
- The one-transition centre below a transition used floor((f0 + f1) / 2),
  one tap under the corrected specification where f0 + f1 is odd. This
  finding, with the 246 ps seen at 30 ps taps under the floor, is what
  changed the specification's rounding.
- A scan requested in the first cycle after a clk_rx reset stepped each pair
  up one tap before it descended.
- A scan requested during a result read descended only to tap 32.

## Fixed since the first run: negative basis words

The first projection runs failed on every basis frame and on the host read of
the committed basis. Every negative Q2.16 component came out as +32,767:

    ERROR bqa frame 0: 50 of 67 entries differ, first 2: 07fff1bfe, expected 0fdda1bfe
    ERROR bqb frame 3: 38 of 67 entries differ, first 3: 07fff7fff, expected 080018001
    ERROR read: 5 of 8 items differ, first 0: 640 7fff1bfe, expected 640 fdda1bfe

In link_word in rtl/proj_top.v, `{value[17], value}` is a concatenation, and
a concatenation is unsigned. The sum with `19'sd1` was therefore unsigned
too, and `>>> 1` shifted in a zero, so a negative component saturated to
+32,767. The projected samples were exact throughout, because the lanes use
the Q2.16 words. The sum is now taken as `$signed({value[17], value}) +
19'sd1`, and the old form is kept as planted fault 5 of tb/unit_proj.

| | Basis queue entries wrong | Host reads wrong |
|---|---|---|
| Before | 38 to 52 of 67 per frame | 5 of 8 |
| After | 0 | 0 |

rtl/proj_top.v and rtl/proj_lane.v were not yet in the repository when these
runs were made, so the runs used the files in the working tree. On a checkout
without them, tb/unit_proj/run.sh stops with "rtl/proj_top.v missing".

## Fixed since the first run: transfers in the first reset cycle

The first crossing runs failed 12 of 15 cases. wr_full and src_ready follow
the registered hold of cdc_unit_reset, so they changed one cycle after the
side's own reset rose, and a transfer offered in that cycle was taken:

    ERROR write accepted during wr_rst: 1561 0
    ERROR request accepted during src_rst: 539 0

The FIFO word was cleared later. The request reached the destination together
with the reset and was executed without an answer. The crossing modules now
refuse transfers while their own reset is high, and the same cases pass.

| | Cases failing | Planted faults caught |
|---|---|---|
| Before | 12 of 15 (only the reset-cycle check) | 8 of 8 |
| After | 0 of 15 | 10 of 10 |

## Notes and what is not covered

- When the source resets right after a request was accepted, the request can reach the destination in the first cycle of dst_hold. It is executed, and its answer is dropped. The contract allows a dropped request, so we count this case but do not fail on it. The register crossing assumes that dst_valid only comes outside hold, which holds except for that one cycle.
- Removing the eight-cycle linger in cdc_unit_reset was not caught, even with late-resolving synchronizer bits. The linger is a margin that a simulation cannot show to be necessary.
- Two first-choice faults turned out to be equivalent, so other faults replaced them. In the handshake, keeping busy during hold changes nothing, because the clear path also drops busy. In the accumulator, passing the stored exponent for an invalid user changes nothing, because the forgetting factor is zeroed.
- The wr_level check allows one word fewer than the words held, because the word at the read head may be left out. The check on rd_level is exact.
- Not tested: a full transmit FIFO (txa_full is held low), a sym_start between sym_end and fold_start in the accumulator, and an rst_upd while a result waits for its release, which the contract does not define.
- The accumulator runs 192 groups only in its two full-scale symbols, because cov_top has no TONES parameter. The other symbols use 16 groups.
- The testbench files are compiled with warnings on, but they are not linted with -Wall.
