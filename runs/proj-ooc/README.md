# Projection unit out of context

We time proj_top alone at 167 MHz, a third above clk_dp, with

```
runs/proj-ooc/run.sh 1 static
```

which runs `synth_ecp5 -nowidelut` and then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 167 --seed 1`.
The arguments are the seed and the placer. Logs and netlists go to
`build/proj/ooc-<placer>-<seed>/`. We run four seeds side by side, one core
each.

## Result

At commit b6409ff the unit meets 167 MHz on seeds 1 to 8, the lowest being
170.36 MHz. The before column is the netlist of d297fe1, rerun on seeds 1 to
4 (its projection RTL is that of 39d2e7f, which gave 163.2 and 161.8 MHz on
seeds 1 and 2 before).

| | d297fe1 | b6409ff |
|---|---|---|
| Fmax seed 1 (MHz) | 163.24 | 179.82 |
| Fmax seed 2 (MHz) | 161.79 | 171.73 |
| Fmax seed 3 (MHz) | 163.32 | 173.37 |
| Fmax seed 4 (MHz) | 162.71 | 178.89 |
| Fmax seeds 5 to 8 (MHz) | not run | 170.36, 177.27, 171.73, 174.06 |
| TRELLIS_FF | 13,114 | 6,010 |
| flops on the reset | 13,026 | 537 |
| LUT4 | 6,572 | 5,923 |
| CCU2C | 1,034 | 1,034 |
| DPR16X4 (LUT RAM) | 512 | 605 |
| DP16KD | 24 | 24 |
| MULT18X18D | 32 | 32 |

The cell counts are from the yosys statistics of the run. A flop counts as
on the reset when its LSR input is the unit's reset or a LUT that takes it.
A further 39 flops a lane and 69 in proj_top use LSR for a constant load (the
bypass weight, saturation limits and fixed token fields), which is not a
reset.

## Residual energy

The residual-energy path adds the b FIFO, three squarers, the turn over the
lanes' coefficients, two split accumulators, the clamped difference and the
trailer entries of the reorder. We reran the release netlist (67a32a4,
unpacked outside the repository, its own `run.sh`) and the netlist with the
path (73a7c73) on seeds 1 to 4 with the static placer, four runs side by
side. Every seed meets 167 MHz, so no attempt at a fix was needed.

| | 67a32a4 | 73a7c73 |
|---|---|---|
| Fmax seed 1 (MHz) | 176.30 | 174.52 |
| Fmax seed 2 (MHz) | 172.89 | 172.80 |
| Fmax seed 3 (MHz) | 172.89 | 175.47 |
| Fmax seed 4 (MHz) | 174.79 | 176.09 |
| TRELLIS_COMB | 11,929 | 12,587 |
| TRELLIS_FF | 6,020 | 6,538 |
| DP16KD | 24 | 25 |
| MULT18X18D | 32 | 35 |

No worst path of the new netlist runs through the new logic. They are the
paths the notes below already name:

```
seed 1: clk-to-q  4.26  4.26 Source gen_lane[7].lane_unit.basis.0.0.DOB9
        setup     0.00  5.73 Source gen_lane[7].lane_unit.basis_hold_TRELLIS_FF_Q_27.M
seed 2: clk-to-q  0.40  0.40 Source gen_lane[6].lane_unit.phase_TRELLIS_FF_Q_1.Q
        setup     0.00  5.79 Source gen_lane[6].lane_unit.step_address_TRELLIS_FF_Q_3.DI
        1.48 ns logic, 4.31 ns routing
seed 3: clk-to-q  0.40  0.40 Source request_lane_TRELLIS_FF_Q_1.Q
        setup     0.00  5.70 Source txb_data_TRELLIS_FF_Q_4.DI
        1.29 ns logic, 4.40 ns routing
```

Seed 4 ends on the same RAM output as seed 1 (5.68 ns). The release
netlist's seeds end on the reorder's end test (seed 1), its data select
(seed 2) and the lane issue logic (seeds 3 and 4). Only the worst path of
each run was read, so the slack left on the new accumulators and on the
coefficient select is not known.

## Where the flops went

| Change | Flops |
|---|---|
| Lane products in the MULT18X18D input, pipeline and output registers (rtl/mult18_reg.v) | -3,456 |
| c pass run vector by vector, so one accumulator per component replaces four | -1,920 |
| Coefficients c_0 to c_2 in LUT RAM and c_3 in one register, in place of the recirculating operand registers and the c register | -1,152 |
| Central store as four banks of 2,048 words (2048x9 blocks), so four hold registers and no group stage | -576 |
| Rounding registers and new flags, less merged copies and constant fields, net | 0 |

Only valids, write enables, control state, the central store's write port
and the reorder's state keep a reset. The store is the only retained memory
in the unit. The lane basis RAM and the input and output LUT RAMs are
written again before they are read after a reset, and every write enable,
including the basis copy into the update unit's input buffer, keeps its
reset or is gated by it.

The lanes' other datapath registers need no clear. Every pass restarts its
sums on its first step, and a p pass reads only coefficients written by the
c pass of its own tone.

## What limited the clock

Before the change, seeds 1 and 2 failed in the rounding of the update word
for the basis queues, a carry chain and the saturation test in one cycle:

```
clk-to-q  0.40  0.40 Source store_write_data_TRELLIS_FF_Q_18.Q
setup     0.00  6.13 Source bqb_data_TRELLIS_FF_Q_22.DI
2.15 ns logic, 3.98 ns routing
```

and seeds 3 and 4 in the multiplier between fabric flops:

```
clk-to-q  0.40  0.40 Source gen_lane[0].lane_unit.mult_1.b_TRELLIS_FF_Q_17.Q
setup     0.00  6.12 Source gen_lane[0].lane_unit.mult_1.raw_TRELLIS_FF_Q_17.M
3.46 ns logic, 2.66 ns routing
```

The queue word is now rounded into a register and saturated in the next
cycle, which moves it one cycle later and still a cycle ahead of the end
word. The host read of the store is split the same way. The multiplier
registers its operands, its pipeline and its product inside the block with
the same three-cycle latency, so the 3.46 ns path is gone.

The first netlist with these changes (b9fd2e2) reached only 157.1 and 145.8
MHz on seeds 1 and 2. With the resets gone, the lane's input bookkeeping
became the worst path, seven LUTs from `in_valid` through the slot claim and
tone-done tests to `slot_ready`. The free state of the write slot is now a
register, and the tone-done test uses only the accepting flag, because the
last sample of a tone is never its first.

At 095c436 the seeds gave 169.78, 159.57, 166.78 and 156.67 MHz. Three were
limited by the saturation of c into a LUT RAM write port, five LUTs with
about 5 ns of routing, and one by the reorder's end-of-tone test reading the
index register that drives all eight lanes (2.07 ns of routing on its first
net). The newest coefficient now goes into a register, which also feeds the
p pass directly, and the reorder keeps its own flag for the last index.

A netlist that differed from f678bf6 only in the order of its statements
(36e2ea3) then failed seed 2 at 165.59 MHz, on the reorder's eight-way select
of the lane ready flags in front of its state decision. The flag of the lane
in turn is now picked a cycle ahead (5530f7f, 167.98 to 179.92 MHz on seeds 1
to 8). The last two changes cut the saturation of c and p to a top-bit test
for every bit but bit 0, and form the lane's next `may_start` and
`head_flip` with the start and kill decisions in their last LUT only.

## Worst paths after the change

At b6409ff the worst path on seeds 1, 4 and 6 is a block RAM output into its
hold register, which is the floor for a RAM without its output register:

```
seed 1: clk-to-q  4.26  4.26 Source gen_lane[3].lane_unit.basis.0.0.DOB11
        routing   1.30  5.56 Net gen_lane[3].lane_unit.basis_word[29] (96,46) -> (96,39)
seed 6: clk-to-q  4.10  4.10 Source gen_lane[3].lane_unit.basis.0.0.DOA16
        routing   1.54  5.64 Net gen_lane[3].lane_unit.basis_word[16] (80,46) -> (80,57)
```

On seeds 2, 5 and 7 it is the lane's issue logic, from the phase or
may_start flag through the next step into `h_address`, six LUTs with about
4.4 ns of routing:

```
seed 5: clk-to-q  0.40  0.40 Source gen_lane[5].lane_unit.phase_TRELLIS_FF_Q.Q
        setup     0.00  5.87 Source gen_lane[5].lane_unit.h_address_TRELLIS_FF_Q_1.DI
        1.48 ns logic, 4.39 ns routing
```

On seed 8 it is the kill flag into the write enable of the lane's output LUT
RAM (5.74 ns), and on seed 3 the reorder's end test, from `out_count` through
the count adder into `all_sent` (5.77 ns). The margin to the 5.99 ns period is 0.12 to 0.43 ns.

## History

| Netlist | Placer and seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| ee0760c | heap 1 | 82.6 | store RAM, bank select, host read rounding |
| 4d93482 | heap 1 | 114.6 | not kept |
| de15b2b | heap 1 | 129.1 | accumulator, output saturation, output RAM write |
| de15b2b | static 1 | 136.7 | step, slot head, step reset |
| 6c8a2df | static 1, 2 | 157.4, 154.0 | operand flop, multiplier, product flop |
| c37e613 | static 1 | 150.5 | lane basis RAM, collision multiplexer, operand flop |
| 3c39c8c | static 1 | 159.9 | accumulator, coefficient saturation, operand flop |
| c98af94 | static 1, 2 | 149.7, 157.6 | lane ready, reorder state; update word, basis queue rounding |
| 205d2d4 | static 1, 2 | 147.3, 160.0 | record select, reorder state; lane basis RAM to operand flop |
| 45273e1 | static 1, 2 | 162.7, 162.5 | issue state, lane RAM address; multiplier |
| b4174fa | static 1, 2 | 152.9, 159.6 | issue state, h address; coefficient saturation |
| 83a38d2 | static 1, 2 | 162.6, 156.1 | two step adders in series |
| f7fd403 | static 1, 2 | 153.9, 154.5 | tone count compare, reorder request |
| e6c2a14 | static 1, 2 | 164.4, 157.2 | operand flop, multiplier, product flop |
| 39d2e7f | static 1, 2 | 163.2, 161.8 | update word rounding for the basis queues |
| d297fe1 | static 1 to 4 | 163.24, 161.79, 163.32, 162.71 | basis queue rounding; multiplier |
| b9fd2e2 | static 1, 2 | 157.08, 145.84 | input valid, slot claim, slot ready |
| 095c436 | static 1 to 4 | 169.78, 159.57, 166.78, 156.67 | c saturation into LUT RAM; reorder end test |
| f678bf6 | static 1 to 8 | 173.97, 178.51, 174.98, 181.95, 185.80, 172.09, 177.27, 179.89 | RAM output to hold register; c saturation |
| 36e2ea3 | static 1 to 4 | 175.96, 165.59, 179.69, 174.92 | lane issue logic; reorder ready select |
| 5530f7f | static 1 to 8 | 177.71, 174.79, 179.92, 176.77, 174.00, 167.98, 176.68, 174.52 | c saturation; lane issue logic |
| b6409ff | static 1 to 8 | 179.82, 171.73, 173.37, 178.89, 170.36, 177.27, 171.73, 174.06 | RAM output; lane issue logic; reorder end test |
| 3f13659 | static 1 to 8 | 172.38, 162.05, 178.48, 172.83, 172.41, 165.81, 174.13, 170.50 | multiplier product to sum; RAM output; reorder pick |

Earlier steps, in short: every RAM output goes straight into a register
because the 4.26 ns clock-to-output leaves about 1.7 ns for routing, the RAMs
are marked free of read and write collisions, each lane registers its own
inputs inside a kept `proj_lane` instance fed by two kept `proj_fork`
registers, and the lane's control decisions are taken a cycle early from the
next state. The coefficient saturation and the multiplier pipeline each cost
an idle cycle between the c and p passes, so a tone takes 258 cycles
against 268.8.

## Lane index copies

Each lane now reads its output buffer with its own copy of `emit_index`,
because the shared register was the longest routed net of the whole image
in run 11 (runs/pnr-full). Static placer at d3f9937, seeds 1 to 4 side by
side and then 5 to 8:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 156.47 | lane 1 issue logic, six LUTs and 4.92 ns of routing |
| 2 | 172.44 | lane 1 coefficient LUT RAM read address |
| 3 | 178.35 | lane 2 basis RAM output |
| 4 | 175.59 | lane 5 issue logic |
| 5 | 170.62 | lane 1 multiplier output |
| 6 | 166.33 | lane 5 kill flag |
| 7 | 176.09 | lane 5 basis RAM output |
| 8 | 177.43 | lane 6 issue logic |

Seeds 1 and 6 miss 167 MHz, seed 1 on the lane issue logic, which limited
earlier netlists at 168 to 180 MHz and did not change here, and seed 6 by
0.03 ns on a lane's kill flag. The unit uses 6,570
TRELLIS_FF and 12,613 TRELLIS_COMB. tb/proj and tb/unit_proj pass at
d3f9937. The whole image places each lane's multipliers and basis RAM on
fixed sites (doc/floorplan.rst), which this out-of-context run does not.

## Issue logic and reorder pick (not kept)

Seed 1 at d3f9937 failed on lane 1's issue logic, from `phase` through the
kill and start decisions and the next step into `step_address`, six LUTs
with 4.92 ns of routing (156.47 MHz). Seed 6 failed by 0.03 ns on lane 5's
`kill` flag through the same decisions into `h_address`, with a 1.68 ns
route from the next step to the address register beside the input LUT RAM.
We tried two changes on the RTL of 190cbd0 and kept neither. Both ran on
seeds 1 to 8 side by side with this script, one core each.

The first formed both address registers from the running issue state and
put the kill and start decisions in front of them as the last mux. Yosys
equivalence (equiv_simple and equiv_induct against the lane of d3f9937)
proved all 1,327 compared cells, and a copy with the start word of
`step_address` changed from 1 to 2 left two of them unproven. Synthesis did
not keep the short path, and seed 1 still ended on six LUTs into
`step_address`.

The second dropped the kill and end-of-pass terms from the addresses, whose
value is not read after them, and took the reorder's `ready_pick` from the
low count bits without the count adder. The projection development and unit
benches and tb/front passed with it. The top-level cases were not run on it.
Seed 1 then failed on the same decisions into the synchronous reset of
`step`, and seed 8 on `proj_ready` in the energy control, with a 3.38 ns
route.

| Seed | d3f9937 (MHz) | Addresses from the running state (MHz) | Addresses without kill, pick without adder (MHz) |
|---|---|---|---|
| 1 | 156.47 | 156.23 | 150.65 |
| 2 | 172.44 | 175.81 | 177.30 |
| 3 | 178.35 | 173.22 | 168.89 |
| 4 | 175.59 | 166.09 | 174.31 |
| 5 | 170.62 | 171.47 | 178.22 |
| 6 | 166.33 | 169.06 | 179.15 |
| 7 | 176.09 | 174.76 | 167.11 |
| 8 | 177.43 | 173.76 | 160.51 |

The first change's seed 4 failed on the reorder pick, from `out_count`
through the count adder and the eight-way select of `ready_seen` into
`ready_pick` (166.09 MHz). The unit still misses 167 MHz on seeds 1 and 6 at
d3f9937. Every change moved the worst path to another decision of the issue
sequence or of the control, so the next step is to take the start and kill
decisions a cycle ahead into registers of their own, rather than to reshape
the logic behind them.

## Start and kill registered a cycle ahead

At 5e71da8, whose projection RTL is that of the release, seed 1 still failed
on lane 1's issue logic. This script reproduced it at 156.47 MHz:

```
clk-to-q  0.40  0.40 Source gen_lane[1].lane_unit.phase_TRELLIS_FF_Q_1.Q
setup     0.00  6.39 Source gen_lane[1].lane_unit.step_address_TRELLIS_FF_Q_4.DI
1.48 ns logic, 4.92 ns routing
```

The kill test (`kill`, `phase`, `tone_tag`, `kill_tag`) and the start test
(`may_start`, the head's `slot_ready`, `kill`) were formed in the cycle that
used them, and the priority chain of the issue sequence put `phase_next` and
the step select behind them. Every address bit therefore waited on six LUTs.

The lane now takes both decisions a cycle ahead into flops (3f13659).
`kill_tone` is loaded from the fork's `cancel` and a one-hot of the tag that
will be in issue in the next cycle. The start decision is held as
`start_if_head`, one flop per slot, which folds in `may_start`, the slot's
readiness and `!cancel`, so only the select by the head (two flops) is left
in front of the issue logic. `may_start` and `slot_ready` are gone. The step
clear, the step count and the c-pass test of the next state are written as
flat terms of these flops, because behind the priority chain they stayed four
LUTs deep even with registered decisions. In a yosys map of the lane alone,
`step_address` and `h_address` went from six LUT levels to four, and the
deepest endpoint of the lane is now `slot_free` at five.

The lane is cycle-equivalent to that of 5e71da8. `lane-equiv.sh 5e71da8`
(equiv_simple and equiv_induct, with the multipliers in fabric and the
memories as flops) proves all 15,358 compared cells in 43 minutes. The same
yosys script on a copy whose next-tone tag ignored the end of a p or bypass
pass left `kill_tone` unproven after about two and a half hours, and failed.
The script itself, on a copy with the start word of `step_address` changed
from 1 to 2, left two bits of `step_after` unproven after three and a half
hours and exited with 1.
tb/proj, tb/unit_proj, `make lint` and the top-level cases smoke, faults,
residual, burst, crclast, dpreset and lostfold pass at 3f13659.

Seeds 1 to 4 ran side by side, one core each:

| Seed | 5e71da8 (MHz) | 3f13659 (MHz) | Worst path at 3f13659 |
|---|---|---|---|
| 1 | 156.47 | 172.38 | lane 0 multiplier product into `sum_re`, 2.53 ns route from the block |
| 2 | 172.44 | **162.05** | the same path, 3.01 ns route from the block |
| 3 | 178.35 | 178.48 | lane 6 basis RAM output into its hold register |
| 4 | 175.59 | 172.83 | energy control into `proj_ready`, 4.67 ns of routing |
| 5 | 170.62 | 172.41 | `in0_valid` through the b FIFO write into `b_level`, 2.46 ns route |
| 6 | 166.33 | **165.81** | reorder pick, `out_count` through the count adder into `ready_pick` |
| 7 | 176.09 | 174.13 | lane 6 basis RAM output into its hold register |
| 8 | 177.43 | 170.50 | lane 2 basis RAM output into its hold register |

Seeds 5 to 8 ran afterwards, two at a time. Their 5e71da8 column is the
d3f9937 run above, whose projection RTL is the same.

For the release record, the residual-energy netlist (73a7c73) gave 174.52,
172.80, 175.47 and 176.09 MHz, and the release RTL (027a936, the same
projection RTL as 5e71da8) 156.47 MHz on seed 1.

| Cells of proj_top | 5e71da8 | 3f13659 |
|---|---|---|
| LUT4 | 6,359 | 6,407 |
| CCU2C | 1,147 | 1,147 |
| LUT4 equivalents (LUT4 + 2 CCU2C) | 8,653 | 8,701 |
| TRELLIS_DPR16X4 (LUT RAM) | 605 | 605 |
| TRELLIS_FF | 6,570 | 6,570 |
| DP16KD | 25 | 25 |
| MULT18X18D | 35 | 35 |

The issue logic is the worst path of none of the eight seeds. Seed 6 missed
before on a lane's kill flag and still misses, by 0.04 ns, now on the reorder
pick that the first change of the previous section also ran into. Seed 2 now
misses 167 MHz, by 0.18 ns:

```
clk-to-q  0.58  0.58 Source gen_lane[0].lane_unit.complex_product.mult_0.block_registers.block.P5
routing   3.01  3.59 Net gen_lane[0].lane_unit.complex_product.product_0[5] (83,58) -> (102,55)
setup     0.00  6.17 Source gen_lane[0].lane_unit.complex_product.sum_re_TRELLIS_FF_Q_34.DI
2.19 ns logic, 3.98 ns routing
```

The placer put lane 0's first multiplier 19 columns from its sum. Each sum is
an add chain and a subtract chain with a select LUT behind them, reached over
a further 0.85 ns route. In the full design the floorplan fixes each lane's
multiplier sites (doc/floorplan.rst), which this run does not.

We also tried one chain per sum in proj_mult, a subtraction adding the
inverted product and a carry in, on top of the lane change. It proved
equivalent to the two chains and saved 304 CCU2C, but yosys puts the
inversion in a LUT in front of the chain, not into it. Seeds 1 to 4 (three
side by side, then the fourth) gave 174.55, 159.44, 160.62 and 167.62 MHz.
Seed 2 failed on the reorder's end test into
`all_sent` (4.98 ns of routing), seeds 3 and 4 on a coefficient LUT RAM read
into a multiplier input (a 2.65 ns route to the block on seed 3), so it was
not kept.

Not run on 3f13659: the heap placer, the full device (place and route, make
ooc, the release flow), tb/front and the top-level cases other than the seven
named above. The two remaining misses are placement routes between a lane's
multipliers and its logic and in the reorder of proj_top, and no fix for them
was tried beyond the single sum chain.

## At the release 1.4 RTL

`make ooc` at 0701503 timed the projection of release 1.4, which differs
from 3f13659 only in the power-up value of `energy_valid`. Its four figures
and worst paths are in runs/ooc.

## Notes

- Only the worst path of each run was read. The slack histograms were not
  counted.
- The unit has not been placed together with the rest of the design, so the
  effect on the full device's packing and routing is not measured here.
- The figures use the static placer. The heap placer was not run on these
  netlists.
