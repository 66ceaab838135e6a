# Covariance accumulator development bench

This bench is our own development check of `cov_top` against `fixed.partial_sums` and `fixed.fold`. The independent unit tests are kept elsewhere and are written from the specification.

`tb/cov/run.sh` does the whole run and exits non-zero on any failure:

1. `gen.py` writes `commands.txt` and `expected.txt` under `build/cov/tb/`.
2. Verilator lints the two RTL files.
3. Icarus runs `cov_tb.v`, which plays the commands into the unit and writes every fold answer and copied word to `actual.txt`.
4. `compare.py` compares the two files line by line.

The bench itself reports an error when a group arrives while both vector buffers are taken, when `cov_ready` is high between `sym_end` and `fold_done` or during a reset, when a fold or copy does not finish, and when a partial sum of lane 0 is read again before its write. It also keeps the combinational ready of release 1.0 (`~rst & ~sums_held & (state == S_IDLE) & ~copy_pending & ~fold_pending & ~fold_start`) as a reference and reports every cycle in which the registered `cov_ready` is high while the reference is low. The bench drives `fold_start_next` one cycle before each `fold_start`, as the scheduler does.

`run.sh` then runs the first symbol against a copy of `cov_top` whose ready ignores `sym_end`, and fails unless the reference check reports it.

## Cases

| Case | What it exercises |
|---|---|
| Three users, two symbols each, then a third symbol | random 17-bit vectors, three lambdas, the store of other users copied out after later folds |
| Aborted symbol, then an invalid user | an unfinished group is overwritten, `fold_valid` low |
| Full scale, 192 groups | every antenna at -65,536, then random -65,536 and 65,535 (partial sums near 1.5 x 2^40, exponent 25) |
| Falling power | three symbols near full scale, then four 30 dB lower with lambda 0.5 (exponent 20 down to 16) |
| Reset in a fold | reset 300 cycles into a fold, then the same user folded as invalid and another user copied |
| Lambda zero | a fold with a negative shift of lambda m, a zero symbol, lambda 1 |

Groups are paced at the in-frame rate (134 cycles), at the unit's own rate (89 cycles) and in pairs of back-to-back groups.

The checks were seen to fail on bad input: a rounding constant changed in a copy of the lane gave 6,512 mismatched lines, and a lost partial-sum write gave the read-before-write error.

## Not covered

- Fold states that the unit never writes itself (a `fold_max_r` below the stored mantissas). The unit assumes the scheduler returns the exponent and `max_r` of the last fold.
- A nonzero lambda with a negative shift of lambda m, which needs an exponent of 18 or more and lambda max_r below 2^16. The bench reaches the negative shift only with lambda zero.
- Groups faster than one per 89 cycles on average. The bench only checks that the overrun flag stays low.
