# Covariance accumulator out of context

We time `cov_top` alone at 167 MHz, a third above clk_dp (125 MHz), with the static placer:

```
runs/cov-ooc/run.sh [seed]
```

The script runs `synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 167`. It prints the utilization and the final Fmax, and exits non-zero when nextpnr fails timing. Its products go to `build/cov/ooc/seed-N/` and are not committed.

## Resources

The unit takes exactly the planned blocks. Each lane has 11 store blocks and 3 partial-sum blocks, so 6 x 14 = 84 DP16KD, and 3 multipliers, so 18 MULT18X18D. The figures below are from yosys (`stat.txt`) and nextpnr (`nextpnr.log`) for `cov_top` alone, before at commit 320eae8 (the lane RTL of d297fe1) and after at commit f120fd0.

| Resource | Before | After | Plan |
|---|---|---|---|
| DP16KD | 84 | 84 | 84 |
| MULT18X18D | 18 | 18 | 18 |
| TRELLIS_FF | 14,593 | 9,607 | |
| LUT4 | 8,000 | 6,969 | |
| CCU2C | 1,539 | 1,388 | |
| TRELLIS_COMB (nextpnr) | 12,846 | 11,577 | 8,400 LUTs |
| TRELLIS_RAMW | 204 | 204 | |
| Per lane: TRELLIS_FF, LUT4, CCU2C | 2,236, 1,148, 233 | 1,406, 982, 209 | |

In the whole-design synthesis (`make synth`, TONES 768) a lane has 2,236 TRELLIS_FF, 1,145 LUT4 and 233 CCU2C at d297fe1 and 1,406, 991 and 209 at f120fd0. The design goes from 43,419 to 38,433 TRELLIS_FF, from 27,723 to 26,776 LUT4 and from 5,490 to 5,341 CCU2C. No full place and route has been run on f120fd0.

The LUT figure is still above the plan's estimate. The largest parts of a lane are:

- the two rounding shifters of the fold, which are already shared between I and Q by folding one component a cycle,
- the 11-way merge of the store banks (144 LUT4),
- the vector copy in LUT RAM, 34 DPR16X4 and its read mux,
- the 42-bit accumulate adders and the 18-bit Gauss pre-adders.

## Flip-flops of a lane

We counted the flip-flops of lane 0 by register name in the yosys netlist after flip-flop mapping (`synth_ecp5 -run begin:map_ffs`, then the `$_DFF` cells by the name on their output). Both counts match the final netlist.

| Group | Before | After |
|---|---|---|
| Store bank output registers | 396 | 396 |
| Partial-sum read and delay | 336 | 168 |
| Multiplier operands | 107 | 106 |
| Multiplier input, pipeline and product | 321 | 0 |
| Gauss differences and sums | 158 | 158 |
| Scan maxima | 210 | 44 |
| Vector write copy | 74 | 6 |
| Vector read and row operand | 68 | 68 |
| Merged store word | 36 | 36 |
| Fold shift, round and saturate | 188 | 188 |
| Largest mantissa | 36 | 36 |
| Store write | 56 | 56 |
| Entry numbers | 147 | 35 |
| Lane copies of fold settings | 35 | 35 |
| Control flags and entry walk | 68 | 74 |
| Total | 2,236 | 1,406 |

The cuts, by cause:

- The three multipliers now go through `mult18_reg` (PIPELINE 1), so the operand, pipeline and product registers sit inside MULT18X18D. The latency from the fabric operand register to the product is three cycles as before. In a fold the first multiplier forms lambda m for the component of the cycle, so the other two need no fold operands.
- The partial sums were read in step 2 and delayed three times for the accumulate (`sums_q2` to `sums_q4`) and once more for the fold (`fold_sums7`). They are now read when they are due, in step 3 of a group and stage 4 of a scan or fold, into two registers shared by both.
- Entry numbers travelled down the pipeline as 7-bit copies (`k0` to `k7`, `rd_k0` to `rd_k12`). Four counters now restart on the group and fold flags: the partial-sum read and write entries, the scan and fold read entry, and the store write entry. The lane finds its last entry from the row and column walk.
- Each lane kept a copy of the 68-bit vector data. One register in `cov_top` now feeds all six lanes, and the lanes register only the write and the address, one cycle earlier than before.
- The scan kept I and Q maxima, a magnitude, a candidate and the combined `max_s`. S is a sum of outer products, so no component exceeds the largest diagonal entry, which is real and lies in one of the lanes. The scan now compares the I components only, without the absolute value, and keeps one maximum.

The 396 store bank registers and the first partial-sum register remain, because the block's output without its own register takes 4.1 to 4.3 ns. Synthesis does not use the DP16KD output register (REGMODE OUTREG), so removing them needs the blocks instantiated, with a simulation model for the RTL and netlist runs.

The store write registers (`store_bank_we`, `store_waddr`, `store_wdata`) now have a synchronous reset, because the store keeps its contents over a domain reset. So do the lane's store read address and its control flags. Sample, operand, product, sum and shift registers have none. The partial sums and the vector copy are rewritten by every symbol, so only their write enables are reset.

## Runs

Every row is a full run of `run.sh` at 167 MHz. The worst path is the one nextpnr reports after routing.

| Change | Seed | Fmax (MHz) | TRELLIS_COMB | Worst path |
|---|---|---|---|---|
| First version | 1 | 91.1 | 15,738 | combine of the six lane maxima, an 8-way mux into a 41-bit compare |
| Store banks zeroed in the blocks, maxima registered | 1 | none | | routing was still running at the 25-minute limit |
| max_s from a scan of the partial sums | 2 | 125.8 | 11,579 | exponent difference through the lambda scaling |
| Fold sum and saturation split, shift setup split | 1 | 145.0 | 11,466 | lane 0 multiplier, 1.44 + 1.99 ns of routing |
| Multiplier registers on both sides | 1 | 149.2 | 11,446 | drain counter to the read address through four LUTs |
| Busy flag registered | 1 | 155.6 | | lane 5 column walk into lane 1 (merged registers) |
| Busy flag registered | 2 | 151.2 | | lane 1 multiplier |
| Lane hierarchy kept | 1 | 128.5 | | bound length through the state decode |
| Lane hierarchy kept | 2 | 128.9 | 11,919 | as seed 1 |
| Narrower bound registers | 1 | 117.6 | | product counter to the lane index enable |
| Narrower bound registers | 2 | 134.7 | | |
| Exponent search split from the sequencer | 2 | 143.3 | 12,002 | 41-bit compare into the enable of largest_s |
| Compares on their own cycle | 1 | 161.1 | | search decode into the enable of largest_s, 2.5 ns hop |
| Compares on their own cycle | 2 | 161.2 | | lane 2 multiplier, 1.26 + 1.48 ns |
| largest_s enabled from flip-flops only | 1 | 166.7 | 12,030 | lane 3 multiplier, 1.45 + 1.09 ns |
| largest_s enabled from flip-flops only | 2 | 164.3 | 12,030 | lane 4 scan compare into the enable of max_s |
| largest_s enabled from flip-flops only | 3 | 161.9 | 12,030 | lane 1 multiplier, 1.45 + 1.27 ns |
| largest_s enabled from flip-flops only | 4 | 163.6 | 12,030 | lane 3 multiplier, 1.37 + 1.28 ns |
| Separate I and Q maxima in the scan | 1 | 167.8 | 12,846 | lane 3 multiplier, 1.34 + 1.16 ns |
| Separate I and Q maxima in the scan | 2 | 165.7 | 12,846 | lane 0 multiplier, 1.37 + 1.20 ns |
| Separate I and Q maxima in the scan | 3 | 160.2 | 12,846 | lane 2 scan, I or Q select into the 41-bit compare |
| Separate I and Q maxima in the scan | 4 | 144.2 | 12,846 | lane 4 multiplier, 1.89 + 1.58 ns |
| Two scan compares, select after them (not kept) | 3 | 153.1 | 12,989 | lane 5 multiplier, 1.08 + 2.00 ns |
| Multipliers in mult18_reg, entry counters, one vector data register (9621a1f) | 1 | 163.1 | 12,882 | lane 3 partial-sum block output, 4.26 + 1.87 ns of routing to `sums_held` |
| same | 2 | 167.8 | 12,882 | |
| Own register beside the partial-sum block, I-only scan (1a8db58) | 1 | 165.6 | 11,596 | exponent difference plus 17 in the parameter step, three carry chains in series |
| same | 2 | 171.2 | 11,596 | state decode into the enable of the fold request copies |
| same | 3 | 168.4 | 11,596 | lane 1 signed scan compare after a 2.19 ns route |
| same | 4 | 166.4 | 11,596 | as seed 1 |
| Scan compare split in halves, E - 17 held ahead (f120fd0) | 1 | 172.4 | 11,577 | lane 4 store bank output, 4.10 + 1.70 ns |
| same | 2 | 167.5 | 11,577 | lane 4 store bank output, 4.26 + 1.71 ns |
| same | 3 | 178.5 | 11,577 | lane 3 store bank output, 4.26 + 1.34 ns |
| same | 4 | 178.1 | 11,577 | lane 4 store bank output, 4.26 + 1.35 ns |
| same | 5 | 179.6 | 11,577 | lane 5 store bank output, 4.26 + 1.31 ns |
| same | 6 | 177.6 | 11,577 | sequencer state decode into the max_r compare of `cov_top` |

The rows for f120fd0 are the committed design. The later commit 74d9a34 changes one comment in `cov_lane.v`, and yosys gives the same cell counts for it. Before it, at 320eae8, the four seeds gave 167.8, 165.7, 160.2 and 144.2 MHz, limited on three of them by a multiplier block between fabric registers with 2.5 to 3.5 ns of routing into and out of the block. With the block's own registers the multipliers no longer appear in the worst path on any seed.

| Seed | Before, 320eae8 (MHz) | After, f120fd0 (MHz) |
|---|---|---|
| 1 | 167.8 | 172.4 |
| 2 | 165.7 | 167.5 |
| 3 | 160.2 | 178.5 |
| 4 | 144.2 | 178.1 |

The seeds ran two at a time, each on one core. Seeds 1 to 4 all meet 167 MHz, and so do seeds 5 and 6 (179.6 and 177.6 MHz). On seeds 1 to 5 the worst path is a store bank's output into its first register:

```
clk-to-q  4.26  4.26 Source g_lane[4].lane_unit.g_store[0].words.0.0.DOB14
routing   1.71  5.97 Net g_lane[4].lane_unit.g_store[0].read_data[32] (69,46) -> (54,56)
                     Sink g_lane[4].lane_unit.g_store[0].selected_TRELLIS_FF_Q_32.M
setup     0.00  5.97
Max frequency for clock 'clk_dp': 167.48 MHz (PASS at 167.00 MHz)
```

That is seed 2, the closest. The block's output takes 4.1 to 4.3 ns without its own register, so the first register must be placed within about 1.7 ns of routing. The static placer puts it up to 15 columns away on some seeds, because the register also drives the 11-way merge. The DP16KD output register (REGMODE OUTREG) would take the 4.3 ns down to 0.7 ns and remove these registers, but synthesis does not use it.

Three steps were needed after the multipliers moved into the blocks. The first partial-sum register also fed the accumulate adders and the fold, and on seed 1 it was placed 28 columns from its block, so it got a register of its own beside the block. The fold parameter step formed E' - E + 17 as three carry chains in series, so E - 17 is now formed in the product step and the parameter step subtracts once. The lane's signed 42-bit scan compare followed a 2.2 ns route, so it is now split into two halves registered in the first cycle of an entry, while the entry and max_s both stand.

## Registered ready and the store output register

We ran the four seeds again at 92e1513, where `cov_ready` is a register fed by the scheduler's `fold_start_next`, and the control and each lane take their own registered reset copy (b9b7569). These were the first runs since f120fd0. Seeds 1 to 3 met 167 MHz with more margin than before, but seed 4 missed it on a store bank output whose first register was placed 32 columns from the block:

```
clk-to-q  4.26  4.26 Source g_lane[3].lane_unit.g_store[0].words.0.0.DOB11
routing   1.89  6.15 Net g_lane[3].lane_unit.g_store[0].read_data[29] (10,46) -> (42,45)
                     Sink g_lane[3].lane_unit.g_store[0].selected_TRELLIS_FF_Q_29.M
ERROR: Max frequency for clock 'clk_dp': 162.52 MHz (FAIL at 167.00 MHz)
```

It is the path that limited seeds 1 to 5 at f120fd0. The block's output takes 4.26 ns, and the register behind it also feeds the 11-way merge, so the placer does not keep it beside the block.

At 2861f26 each store bank is a DP16KD instance in the 36-bit pseudo dual-port mode that yosys uses, with REGMODE OUTREG on both halves. The word still leaves the block two cycles after its address, so no other lane timing changes, and the 396 fabric registers of a lane go. The read reset is tied low, because our block model does not cover a read reset in front of the output register. Bank select and the lambda-zero clear are instead two flip-flops per bank, and the merge ANDs each bank's word with its flag. The DP16KD model moved from tb/netlist to tb/prims and gained the output register, so that the RTL and netlist runs use the same model.

| Seed | f120fd0 (MHz) | 92e1513 (MHz) | 2861f26 (MHz) | Worst path at 2861f26 |
|---|---|---|---|---|
| 1 | 172.4 | 176.5 | 179.9 | lane 2 partial-sum block output, 4.26 + 1.30 ns |
| 2 | 167.5 | 176.7 | 186.7 | lane 3 store merge, 0.74 ns from the block and four LUTs |
| 3 | 178.5 | 179.0 | 178.0 | control state decode into the enable of the fold user, 2.63 + 1.72 ns of routing |
| 4 | 178.1 | 162.5 | 179.7 | lane 3 partial-sum block output, 4.26 + 1.30 ns |

| Resource (yosys and nextpnr, `cov_top` alone) | 92e1513 | 2861f26 |
|---|---|---|
| DP16KD | 84 | 84 |
| MULT18X18D | 18 | 18 |
| TRELLIS_FF | 9,615 | 7,371 |
| LUT4 | 7,019 | 7,712 |
| CCU2C | 1,388 | 1,388 |
| TRELLIS_COMB | 11,627 | 12,320 |

The four seeds of each commit ran side by side, one core each. The new merge costs 693 LUT4, because each bank's word passes an AND before the OR. The store output at seed 2 now reads:

```
clk-to-q  0.74  0.74 Source g_lane[3].lane_unit.g_store[10].words.DOA14
routing   1.02  1.76 Net g_lane[3].lane_unit.g_store[10].read_data[14] (58,46) -> (56,47)
...
setup     0.00  5.36 Source g_lane[3].lane_unit.mantissa3_TRELLIS_FF_Q_25.DI
Max frequency for clock 'clk_dp': 186.71 MHz (PASS at 167.00 MHz)
```

The partial-sum blocks still have no output register, and their first register, which feeds only the accumulate and the fold, limits seeds 1 and 4 at 1.30 ns of routing. At 2861f26 the covariance development bench matched the model on all 12,693 lines, and the unit bench passed. A copy of the block model whose output register was bypassed gave 12,144 mismatched lines, so the bench sees the extra cycle. No full place and route has been run at 2861f26.

## Exponent search without the control reset

Run 11 seed 2 of the whole image failed clk_dp on the control's reset copy,
which reached the clock enable of the search's `multiplier` register
through three LUTs across the die (runs/pnr-full). Since d3f9937 only the
search state and its finish strobe take the reset, and the datapath
registers load by the state alone. Rerun at d3f9937 with the same script,
four seeds side by side:

| Seed | 2861f26 (MHz) | d3f9937 (MHz) | Worst path at d3f9937 |
|---|---|---|---|
| 1 | 179.9 | 182.2 | lane 4 store select flop into the store merge, 3.12 ns of routing |
| 2 | 186.7 | 156.2 | lane 2 store merge, 0.72 ns from the block, four LUTs and 4.97 ns of routing |
| 3 | 178.0 | 189.4 | lane 0 partial-sum block output, 4.26 + 1.02 ns |
| 4 | 179.7 | 187.3 | lane 1 partial-sum block output, 4.26 + 1.08 ns |

Seeds 5 to 8, run the same way afterwards, give 188.6, 179.2, 186.4 and
179.6 MHz. Seed 2 misses 167 MHz on the lane's store merge, which this
change did not touch. At 2861f26 the same merge limited seed 2 at 186.7 MHz
with short wires, so the loss is the placement of that seed and not the
logic. The
flop count is unchanged (7,371 TRELLIS_FF). The development and unit benches
pass at d3f9937 (tb/cov, tb/unit_cov).

## Store merge in two halves

Seed 2 at d3f9937 failed on the store merge of lane 2. The 11 banks were ORed
into `mantissa3` through four LUTs, and the first three sat beside the blocks
while the register sat near the operand logic, 20 columns away:

```
clk-to-q  0.72  0.72 Source g_lane[2].lane_unit.g_store[3].words.DOB7
routing   1.67  2.39 Net g_lane[2].lane_unit.g_store[3].read_data[25] (13,46) -> (22,45)
routing   2.12  6.11 Net g_lane[2].lane_unit.store_merged_LUT4_Z_8_D[3] (22,45) -> (42,45)
setup     0.00  6.40 Source g_lane[2].lane_unit.mantissa3_TRELLIS_FF_Q_9.DI
1.44 ns logic, 4.97 ns routing
ERROR: Max frequency for clock 'clk_dp': 156.18 MHz (FAIL at 167.00 MHz)
```

The lane now merges banks 0 to 5 and banks 6 to 10 into two registers, and
`mantissa3` is their OR, taken in front of the fold operand and the copy
output. The latency from the address to the operand register is unchanged.
A first run with this change alone (not committed) met 167 MHz on seeds 1 to
7 and failed seed 8 at 144.51 MHz on the enable of the control's `user`
register, which decoded the state, the pending flag and the reset through
three LUTs and two long routes (2.78 and 1.97 ns). The fold request copies
(`user`, `lambda`, `exponent`, `stored_max_r`) are now loaded in every idle
cycle, so their enable is the state decode alone. They are read only after a
take, and the request registers change only with a new request, so the extra
loads are not seen at the ports.

| Seed | d3f9937 (MHz) | Halves only, not committed (MHz) | Halves and request copy, e9b1614 (MHz) |
|---|---|---|---|
| 1 | 182.2 | 182.65 | 182.22 |
| 2 | 156.2 | 182.18 | 187.27 |
| 3 | 189.4 | 186.53 | 161.26 |
| 4 | 187.3 | 190.66 | 183.62 |
| 5 | 188.6 | 189.79 | 182.08 |
| 6 | 179.2 | 190.77 | 181.59 |
| 7 | 186.4 | 186.53 | 173.07 |
| 8 | 179.6 | 144.51 | 189.93 |

The eight seeds of each column ran side by side, one core each. With both
changes the unit has 7,587 TRELLIS_FF and 12,475 TRELLIS_COMB (7,371 and
12,320 at 2861f26), and lane 0 has 1,068 TRELLIS_FF and 1,133 LUT4. The store
merge is no longer the worst path on any seed. Seeds 2, 4, 5 and 8 end on a
partial-sum block output (4.26 ns plus 1.00 to 1.23 ns of routing), and seeds
1, 3, 6 and 7 on the sequencer's state decode into the reset input of
`copy_lane`. Seed 3 misses 167 MHz on that path:

```
clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q.Q
routing   1.15  2.22 Net rd_last_LUT4_B_C[1] (60,60) -> (60,76)
routing   1.48  3.89 Net rd_last_LUT4_B_C_LUT4_D_1_Z[2] (60,76) -> (58,59)
setup     0.29  6.20 Source copy_lane_TRELLIS_FF_Q_2.LSR
1.58 ns logic, 4.62 ns routing
ERROR: Max frequency for clock 'clk_dp': 161.26 MHz (FAIL at 167.00 MHz)
```

`copy_lane` is cleared when a copy is taken, so its synchronous reset decodes
the state, both pending flags and the reset, and shares that decode with the
step registers. Clearing it in every idle cycle, as the request copies, would
leave the state decode alone. `copy_step` is low whenever the state is idle,
so the lanes would not see it. That change has not been made or run.

The development and unit benches (tb/cov, tb/unit_cov), tb/proj,
tb/unit_proj, tb/front, `make lint` and the top-level CI cases (`make sim`)
pass with both changes. The runs and benches used the tree of e9b1614 before
its last edit, which changed one comment and the alignment of five lines,
and `make lint` was run again after it.

Both changes were taken back at 027a936, before the release. Synthesized
alone (synth_ecp5), cov_top has 7,876 LUT4 with them and 7,674 without, and
the 202 LUT4 put the whole image at 47,052 LUT4s by nextpnr's rule,
over the requirements' 47,000 (synthesis of the first release attempt at
f018f4f, with the LUT RAM counts of run 13 added by hand). The miss only moved from seed 2 to seed 3, so the
release keeps the covariance of d3f9937 and its seed 2 miss at 156.2 MHz,
which stays listed.

## Bank words cleared in fabric registers

We ran the release RTL again at 5e71da8 with `run.sh`, four seeds side by
side, one core each. It gave the figures of d3f9937 to the last digit
(182.22, 156.18, 189.36 and 187.30 MHz), and seed 2 ended on the same store
merge of lane 2:

```
clk-to-q  0.72  0.72 Source g_lane[2].lane_unit.g_store[3].words.DOB7
routing   1.67  2.39 Net g_lane[2].lane_unit.g_store[3].read_data[25] (13,46) -> (22,45)
routing   0.45  3.02 Net g_lane[2].lane_unit.store_merged_LUT4_Z_8_D_LUT4_Z_D_LUT4_Z_D[3] (22,45) -> (22,45)
routing   0.60  3.80 Net g_lane[2].lane_unit.store_merged_LUT4_Z_8_D_LUT4_Z_D[3] (22,45) -> (22,45)
routing   2.12  6.11 Net g_lane[2].lane_unit.store_merged_LUT4_Z_8_D[3] (22,45) -> (42,45)
setup     0.00  6.40 Source g_lane[2].lane_unit.mantissa3_TRELLIS_FF_Q_9.DI
ERROR: Max frequency for clock 'clk_dp': 156.18 MHz (FAIL at 167.00 MHz)
```

The cause is the AND in front of the OR. Each bit of `mantissa3` depends on
11 bank words and 11 select flags, 22 inputs, which ABC maps into 7 or 8
LUTs, three or four deep (258 LUT4 in lane 2). The cone starts at the blocks
and ends at the operand register, so one route across the lane always falls
inside it. Splitting the cone with a register (e9b1614) needs an extra OR
level, which cost 202 LUT4.

Since 8fa5079 the banks take their read address from the control's `rd_k`
and `rd_user` instead of the lane's copies, a cycle earlier. The word then
leaves the output register a cycle earlier too, and a fabric register
(`word2`) takes it at the edge at which the output register was loaded
before, so `mantissa3` is loaded in the same cycle as before. The bank select
and the lambda-zero clear drive the synchronous reset of `word2`, which the
flip-flop has at no LUT cost, and the merge is a plain OR of 11 registers,
four LUTs a bit and three deep (144 LUT4 in lane 2). The lane still
registers the bank number (`rd_bank0`) and the user for its select and its
store write.

Reads now happen a cycle earlier against the writes. That is harmless,
because a fold writes entry k about 13 cycles after its read, and the next
fold or copy starts after the 24-cycle drain.

| Seed | 2861f26 (MHz) | Release RTL, 5e71da8 (MHz) | 8fa5079 (MHz) | Worst path at 8fa5079 |
|---|---|---|---|---|
| 1 | 179.9 | 182.22 | 179.53 | lane 4 partial-sum block output, 4.10 + 1.47 ns |
| 2 | 186.7 | **156.18** | 185.70 | lane 2 partial-sum block output, 4.26 + 1.12 ns |
| 3 | 178.0 | 189.36 | 177.34 | state decode into the reset of `search_start`, three LUTs and 4.24 ns of routing |
| 4 | 179.7 | 187.30 | 186.81 | state decode into the enable of `user`, two LUTs and 4.42 ns of routing |
| 5 | | 188.6 (d3f9937) | 186.46 | lane 2 partial-sum block output, 4.26 + 1.10 ns |
| 6 | | 179.2 (d3f9937) | 189.79 | lane 1 partial-sum block output, 4.26 + 1.01 ns |
| 7 | | 186.4 (d3f9937) | 176.87 | lane 2 partial-sum block output, 4.10 + 1.55 ns |
| 8 | | 179.6 (d3f9937) | 189.79 | lane 1 partial-sum block output, 4.26 + 1.01 ns |

Seeds 1 to 4 of each commit ran side by side, and seeds 5 to 8 of 8fa5079
ran side by side after them. Seeds 5 to 8 were not run again at 5e71da8,
so that column gives the d3f9937 figures from the section above. Every seed
meets 167 MHz at 8fa5079, and the store path is not the worst on any of them.
A run of seed 2 with `--detailed-timing-report` gives the latest arrivals on
the new paths: 3.87 ns at a bank's address pin, 3.16 ns at `word2` and
4.57 ns at `mantissa3`, against 6.40 ns at `mantissa3` before.

| Resource (`run.sh`, `cov_top` alone) | 5e71da8 | 8fa5079 | Change |
|---|---|---|---|
| LUT4 | 7,666 | 6,995 | -671 |
| CCU2C | 1,388 | 1,388 | 0 |
| LUT4 equivalents (LUT4 + 2 x CCU2C) | 10,442 | 9,771 | -671 |
| TRELLIS_FF | 7,371 | 9,663 | +2,292 |
| DP16KD | 84 | 84 | 0 |
| MULT18X18D | 18 | 18 | 0 |
| TRELLIS_COMB (nextpnr) | 12,274 | 11,603 | -671 |

A lane has 987 to 992 LUT4 and 1,414 TRELLIS_FF, against 1,099 to 1,106
and 1,032. The flip-flops are the 396 bank registers that 2861f26 removed,
less one of the two select flags of each bank and three bits of the lane's
address copy. In the whole-design synthesis (`make synth`, TONES 768) LUT4
goes from 29,160 to 28,466, CCU2C from 5,571 to 5,564 and TRELLIS_FF from
29,580 to 31,872. That is 39,594 LUT4 equivalents against 40,302, and 46,140
LUT4s by nextpnr's count against 46,848 if the LUT RAM counts of run 14
still hold (worked out, not placed).

The development bench (tb/cov, 12,693 lines, no mismatch, the planted ready
fault caught), the unit bench (tb/unit_cov, every case and every planted
fault), tb/front, `make lint` and the top-level cases smoke, faults, resets,
lostfold and dpreset pass at 8fa5079. Two faults in copies of the new lane,
run through tb/cov with its lint step removed, each mismatched all 12,693
lines: a clear without the lambda-zero term (the first fold of an invalid
user then reads unwritten words) and a `word2` that is never cleared.

No place and route of the whole device has been run with this change, so
the slice use of the extra flip-flops and the address route from the
control to the 66 banks are not known there.

## Notes

- The first version merged the store banks in the fabric. Yosys also added collision logic around each block because a read and a write share a clock. The `no_rw_check` attribute and the blocks' own output reset removed both, and a lane fell from 1,654 to 1,143 LUT4.
- After flattening, yosys merged the lane-local copies of the control registers, because they have identical inputs. The path from lane 5's column walk into lane 1 showed it. `cov_lane` keeps its hierarchy for that reason.
- Before the multipliers moved into `mult18_reg`, each had fabric registers on both sides. The block then takes 3.07 ns, so the routing in and out had to stay below about 2.5 ns together. With its own registers the block is 0.53 ns from clock to product.
- The static placer did not finish two small test designs (a store bank, and one multiplier between registers) in 34 and 10 minutes, so those checks used the default placer. Every run of `cov_top` and of the lane alone used the static placer.
- The whole-device margin on the store bank outputs is not known.
