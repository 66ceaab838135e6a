# Basis queue room proof

The scheduler decides whether a finished update queues a basis frame from a
registered flag, `queue_room`, which holds the compare of both basis queue
levels against `QUEUE_LIMIT` (67) from the cycle before. The level is the
write side's `wr_level` of each `cdc_fifo`, a subtraction of the crossed read
pointer, and the compare in the same cycle was the worst clk_dp path of run
11 on seeds 1 and 3 (runs/pnr-full). This proof shows that the older figure
never lets a queue take more than two frames (134 of its 512 entries), which
is the rule the specification gives for the basis queue.

`run.sh` runs SymbiYosys with yices on `queue_room_check.sv` and copies of
`rtl/sched.v` and `rtl/cdc_sync.v`, read with yosys's built-in `read_slang`.

## Model

| Part | Model |
|---|---|
| Scheduler | `rtl/sched.v` as it is, reset released, every input free |
| Projection | after `commit_start` with `commit_queue` it writes 67 words to each queue at any pace, and raises `commit_done` no earlier than with the last word |
| Queue levels | rise by one per written word and fall by any amount not above the level, which covers every clk_tx rate, every read pattern and every age of the crossed read pointer |
| Start | writer idle, each level anywhere from 0 to 134 |

The last start condition covers every level two frames and reads can leave.
It is wider than a power-up, which keeps the bad-input trace short.

## Properties

- Neither level exceeds two frames.
- No word is written to a queue holding 512 entries.
- No commit starts while the previous one writes.
- While a commit writes, the scheduler is in its commit wait state and each
  level plus the words still to come is at most LIMIT + 67 (these make the
  induction step go through).

The proof passes by k-induction at depth 12 in about a second.

## Bad input

`run.sh` also runs a copy of `sched.v` with `QUEUE_LIMIT` at 68, one word
over one frame, and the harness limit set to match. A bounded run of 120
steps must find a trace, and does: the 135th word lands at step 91, where the
two-frame assertion fails. That run takes about two minutes.

## Not covered

- Resets. The proof releases the scheduler's reset at the start and never
  asserts it again, so a clk_dp reset in the middle of a commit is not in the
  model.
- The write-side level of the real `cdc_fifo` is replaced by the free model
  above, which can only be more pessimistic.
- The projection's own sequencing is abstracted. The model allows any pace,
  and the real projection writes each frame in 135 cycles.
