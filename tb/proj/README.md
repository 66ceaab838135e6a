# Projection unit testbench

`run.sh` builds a command list and the expected output streams with `gen.py`,
runs `tb_proj.v` on proj_top in Icarus, and exits non-zero unless every entry
on both transmit FIFOs, both basis queues and the basis copy port matches the
list, every host read and every energy_valid pulse matches, and no watch
below fired. The expected entries come from `fixed.project`,
`fixed.basis_word` and `fixed.INITIAL_BASIS` in the model. The energy
figures and the trailer words R0 to R7 are computed in `gen.py` from the
definition, E_h as the exact sum of h_re^2 + h_im^2, c as in `fixed.project`
and E_res = max(0, E_h - 4 E_c), or E_h for a user in warm-up.

```
tb/proj/run.sh                  # all cases, with the 768-tone symbols (about 4 minutes)
tb/proj/run.sh --short          # without the 768-tone symbols
tb/proj/run.sh --plant          # one expected sample on link B flipped, must fail
tb/proj/run.sh --short --fault=fifo     # planted faults, each must fail its own watch
```

Outputs go to `build/proj/tb/`. The checker `proj_check.v` walks its list in
order. An aborted symbol may stop anywhere after its two START entries, and
it may also write nothing at all, because its START is only written once the
reorder reaches it. A symbol cut by a clk_dp reset may stop anywhere and has
no ABORT entry.

## Watches

| Watch | Fails when |
|---|---|
| b FIFO | a write finds 512 entries (level modelled from the write, take and flush strobes) |
| coefficient hand-off | a lane flags a new coefficient while its previous one has not been taken |
| start hold | a symbol starts before the figures of every symbol that ended before it are latched |
| trailer position (`trailer_watch.v`, both links) | a frame ending with END has other than 16 x tones + 4 samples, its last four differ from the energy ports, or an aborted frame has a sample beyond its tones |
| energy list | an energy_valid pulse differs from the next expected user, E_h and E_res, or the list is not used up |

Each watch was seen to fail on a planted fault (`--fault=`): `fifo` stops the
FIFO reads for 1,500 cycles, `trailer` forces the reorder's all-sent flag,
`ready` forces proj_ready high and `handoff` stops the turn of the shared
multiplier.

## Cases

| Symbol | User | Tones | Rate | What it covers |
|---|---|---|---|---|
| 100 | 5 | 64 | in-frame | initial basis |
| 101 | 5 | 64 | 12-tone burst, then in-frame | stored basis, commit with a basis frame in mid-symbol |
| 102 | 5 | 64 | in-frame | started as soon as proj_ready rose, uses the mid-symbol commit |
| 7 | 9 | 40 | in-frame | warm-up bypass, H0 bit 8 |
| 103 | 5 | 30 of 64 | in-frame | abort after tone 29 |
| 9 | 63 | 48 | 12-tone burst, then in-frame | last user, commit without a basis frame |
| 10 | 63 | 0 of 16 | none | abort right after the start |
| 104 | 5 | 768 | in-frame | full symbol, lane use measured |
| 105 | 5 | 24 | 12-tone burst | initial basis for a user that has a committed one |
| 106 | 5 | 768 | in-frame | every sample at the rails on the wide basis, largest E_h, saturated c, residual clamped (full run only) |
| 107 | 9 | 768 | in-frame | the same samples in warm-up, E_res = E_h at the top of the range (full run only) |
| 11 | 63 | 64 | 15-tone burst, then in-frame | largest catch-up burst at a start (240 pairs) |
| 12 | 63 | 64 | in-frame | channel inside the subspace, residual near or at zero |
| 13 | 63 | 64 | in-frame | samples within +-3, small exact E_h |
| 8 | 9 | 64 | in-frame | warm-up with every sample at the rails |
| 14 | 63 | 64 | in-frame | abort 10 cycles after the last pair (incoming CRC failure), no trailer |
| 15 | 63 | 64 | in-frame | right after the late abort, shows no trace of it |
| 16 | 63 | 20 of 64 | in-frame | clk_dp reset after tone 19 |
| 17 | 63 | 64 | in-frame | first symbol after the reset, correct trailer |
| 18 | 63 | 64 | in-frame, last 15 tones as a burst | b FIFO drains after the last pair, projected |
| 19 | 9 | 64 | in-frame, last 15 tones as a burst | the same in warm-up, where the drain decides the trailer time |

Between the symbols the list commits bases (a random orthonormal basis and a
full-range random one that saturates both c and p), reads the committed basis
through the host port at words 0, 1, 31, 32, 77 and 127, and copies a committed
and an initial basis out of the copy port. The in-frame rate is one sample
pair every 2.1 cycles, which is a tone every 33.6 cycles.

## Results

At commit 73a7c73 (the RTL of the residual-energy path) with this bench:

| Run | Entries per link | Cycles | Result |
|---|---|---|---|
| `--short` | 14,522 | 35,103 | pass |
| full | 51,407 | 112,863 | pass |
| `--short --plant` | 14,522 | 35,103 | fail, one mismatch on link B |
| `--short --fault=fifo` | | | fail, b FIFO written at 512 entries, then energy and trailer mismatches |
| `--short --fault=trailer` | | | fail, symbol 100 ends with 900 samples against 64 tones |
| `--short --fault=ready` | | | fail, a start with 2 ended symbols and 1 latched |
| `--short --fault=handoff` | | | fail, lane 1 flags a coefficient before the last one was taken |

The entry count differs from the expected list only by the samples that the
aborted and reset symbols never wrote. The count depends on where in the
output the abort lands.

Energy and trailer timing, from the full run (cycles of clk_dp, counted from
the cycle in which the last pair reaches proj_top):

| Quantity | Value | Symbol |
|---|---|---|
| b FIFO level, largest | 241 | 11 (15-tone burst at the start), 18 and 19 (at the end) |
| b FIFO level at sym_end, 768 tones | 1 | 104, 106, 107 |
| figures latched after the last pair, in-frame | 152 to 166 | projected symbols |
| figures latched after the last pair, largest | 400 | 18, the last tone waits in its lane behind the burst |
| figures latched after the last pair, warm-up | 12 to 13 | 7, 8, 107 |
| first trailer entry after the last sample entry, projected | 2 | every projected symbol |
| first trailer entry after the last sample entry, largest | 178 | 19, warm-up with the drain of 241 entries after the last pair |

Over the 768-tone symbol the lanes were busy for 24,791 to 25,023 of 26,235
cycles (95%). A tone takes 258 cycles, the two passes of 128 and two idle
cycles between them, against 268.8 cycles available per lane. No lane ever
found both input slots full. With one idle cycle instead of two the short
run fails (227 errors), because c_3 is written in the cycle before the p
pass first reads it.

## Bursts

A lane frees an input slot only when the c pass of the tone in it ends, 128
cycles after the tone starts. At one pair a cycle a lane receives a tone every
128 cycles, so a burst fills the slots that the broadcast delay left waiting.
With the broadcast alone in front of the first tone, 15 tones at one pair a
cycle were absorbed and 16 lost a tone in lane 0 (`--burst 15` passes,
`--burst 16` fails). A commit in progress at the symbol start delays the
broadcast by up to about 135 cycles more, so the burst that can follow such a
start is shorter. That case was not simulated.

## Behaviour the checks rely on

- Each lane keeps its 2-tone input ping-pong in LUT RAM, not in its block RAM.
  A tone needs 256 basis reads and 32 reads of h, and the one 36-bit read port
  of the block RAM gives only 268.8 reads per tone at the in-frame rate.
- The reorder never waits on the transmit FIFOs. The testbench ties
  `txa_full` and `txb_full` low, so a full FIFO is not covered.
- `proj_ready` is low while a broadcast is pending or running, while the
  reorder has not closed the symbol before the current one, and from a
  symbol start until that symbol's energy figures are latched or it is
  aborted. One set of accumulators therefore serves every symbol, and the
  start hold watch checks it.
- A symbol that aborts before the reorder reaches it writes nothing. Otherwise
  its START words, some of its samples and ABORT are written.
