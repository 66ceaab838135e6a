Power-up values of retained state
=================================

Some registers are cleared by no reset, so that their state survives a
domain reset (the energy slot of the scheduler is one). Such a register
must never load from a register without a power-up value, or it keeps the
undefined value until the next time it is written. We check this with
`make powerup-check`, which runs `tools/powerup_check.py` on the RTL and then
on a small failing case.

Method
------

yosys reads the RTL with the ECP5 cell library as black boxes and runs
`proc`, `flatten`, `opt_dff` and `memory_collect`, so that synchronous resets
become the SRST ports of `$sdff` cells. The script then works on bits:

- A flop is cleared by its reset when the reset evaluates to asserted with
  every register at its power-up value (the reset chains power up at 1).
- A sink is a bit with a power-up value that no reset clears, or a word of a
  memory with an initial block. A flop without an enable whose next value
  does not depend on itself is a pipeline stage, not a sink. It passes on
  what reaches it, one edge later.
- A source is a flop bit without a power-up value, a memory without an
  initial block, or a DP16KD without INITVAL. Pins, PLL outputs and RTL
  don't-care constants are defined.

Two passes give the findings. The first evaluates every sink after its first
clock edge, with registers at their power-up values and pins defined but
unknown. A sink that comes out undefined is reported as `first edge`, with
the sources behind it. The second traces the enable and data inputs of each
sink back to their sources. A source that a reset clears on the same clock
is left to the first pass, because it is defined from its first edge on.

| Kind | Meaning |
|---|---|
| first edge | the sink is undefined after its first edge |
| enable | a source reaches the enable, reset or write address of the sink |
| data | a source reaches the data of a sink that has no enable |
| gated data | a source reaches the data only, and the enable comes from registers with power-up values |

Gated data is the weaker case. Whether the enable stays inactive until the
source has been written cannot be seen from the netlist, so it is reported
like the others and must be read. A finding that was read and found
harmless goes into `tests/cases/powerup/allowed.txt` with its kinds and a
reason. An entry covers a finding only if it lists every kind of it, so a
gated case whose gate is lost is reported again. The check fails on a finding
that is not covered, on an entry that covers nothing, on a yosys error, on a
cell type it does not know and on a design without flops.

Result on the design
--------------------

The run takes about 7 s, of which yosys takes 6 s.

```
FINDING scheduler.energy_pending <- projection.energy_valid [first edge] 1 bit(s), sink rtl/sched.v:361, source rtl/proj_top.v:73
FINDING scheduler.energy_slot_residual <- projection.energy_valid [first edge] 48 bit(s), sink rtl/sched.v:364, source rtl/proj_top.v:73
FINDING scheduler.energy_slot_user <- projection.energy_user [data, first edge] 6 bit(s), sink rtl/sched.v:362, source rtl/proj_top.v:74
8059 state bits without a reset checked, 273 findings, 266 allowed, 7 open, 3 stale allow-list entries, 7.0 s
```

`energy_valid` (rtl/proj_top.v:73) has no power-up value. It is cleared by
`rst_dp` at the first `clk_dp` edge, but the energy slot loads from it at that
same edge, so `energy_pending` and the slot words take undefined values and
the scheduler later writes them into a user's statistics. The fix is a
power-up value on the port declaration:

```
    output reg         energy_valid = 1'b0,
```

With that line changed (186e66e, which also adds the registers of the other
mends), the `first edge` findings are gone and the slot words are left as
gated data behind `energy_valid`, which the three scheduler entries of the
allow-list cover.

| Commit | Findings | Allowed | Open | Stale entries | Result |
|---|---|---|---|---|---|
| 1f1f8b3 | 273 | 266 | 7 | 3 | fail |
| 186e66e, `energy_valid = 1'b0` | 269 | 269 | 0 | 0 | pass |

The other findings were read and are allowed. They fall into these groups:

- FIFO heads and queue outputs that load only a word the write side has
  pushed (crossing FIFOs, the header queue of the sequence removal).
- Read answers to the host, which return whatever a RAM holds, as any RAM
  read does (`registers.bus_rdata`, `eth.master.ans_rdata`,
  `sequence_removal.table_rdata`).
- Working registers of the covariance lanes, the link receiver scan, the
  flash port and the update engine that act only on words the same
  operation has written (scan, fold, program command, search).
- Accumulators of the update engine, whose first term of every sum replaces
  the old value.

Failing case
------------

`tests/cases/powerup/bad.v` copies the fault on a small scale: a valid flag
cleared only by reset feeds a sticky flag and a data register, and a flag
with a power-up value gates another. The target requires exit status 1 and
exactly the findings of `bad_expected.txt`:

```
guarded <- figure [gated data]
kept <- figure [data, first edge]
kept <- valid [first edge]
pending <- valid [first edge]
```

With `valid` given a power-up value in a copy of the case, only
`kept <- figure [gated data]` is left and the target fails on the difference.
A Verilog syntax error, a missing file, an unknown top module, a design
without flops and a malformed allow-list line each end the script with
status 2.

Limits
------

- The first pass treats every clock as having its first edge with the
  registers at their power-up values. A sink fed by another clock is traced
  as if that source were never cleared, which is conservative.
- Word-level cells are traced bit by bit only for bitwise logic, multiplexers,
  sums and known part-selects. Other cells make every output bit depend on
  every input bit, so a finding can name more sources than can really reach.
- Whether a gated or enable finding is harmless rests on reading the RTL,
  as recorded in the allow-list. Several entries use `*` for a group of
  sources (for example `update_engine.*` for the search flags).
- The multiplier blocks (MULT18X18D) are taken as pipeline stages, as in their
  simulation models.
