# Projection unit testbench

`run.sh` builds a command list and the expected output streams with `gen.py`,
runs `tb_proj.v` on proj_top in Icarus, and exits non-zero unless every entry
on both transmit FIFOs, both basis queues and the basis copy port matches the
list, every host read matches, and no lane lost a tone. The expected entries
come from `fixed.project`, `fixed.basis_word` and `fixed.INITIAL_BASIS` in the
model, so the RTL is checked word for word against it.

```
tb/proj/run.sh            # all cases, with the 768-tone symbol (about 2 minutes)
tb/proj/run.sh --short    # without the 768-tone symbol
tb/proj/run.sh --plant    # one expected sample on link B flipped, must fail
```

Outputs go to `build/proj/tb/`. The checker `proj_check.v` walks its list in
order. An aborted symbol may stop anywhere after its two START entries, and
it may also write nothing at all, because its START is only written once the
reorder reaches it.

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

Between the symbols the list commits bases (a random orthonormal basis and a
full-range random one that saturates both c and p), reads the committed basis
through the host port at words 0, 1, 31, 32, 77 and 127, and copies a committed
and an initial basis out of the copy port. The in-frame rate is one sample
pair every 2.1 cycles, which is a tone every 33.6 cycles.

## Results

At commit b6409ff:

| Run | Entries per link | Cycles | Result |
|---|---|---|---|
| `--short` | 5,221 | 12,367 | pass |
| full | 17,512 | 38,177 | pass |
| `--short --plant` | 5,221 | 12,367 | fail, one mismatch on link B |

The entry count differs from the expected list (5,368 per link in the short
run) only by the samples that the two aborted symbols never wrote. The count
depends on where in the output the abort lands.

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
- `proj_ready` is low while a broadcast is pending or running and while the
  reorder has not closed the symbol before the current one.
- A symbol that aborts before the reorder reaches it writes nothing. Otherwise
  its START words, some of its samples and ABORT are written.
