# Full place and route

These runs place and route the whole image, `wrasse_top` with TONES = 768,
on the LFE5U-85F with the committed `syn/wrasse.lpf`. Every clock takes its
frequency from the LPF or from the PLL settings, and no allow-fail or
allow-unconstrained option is used. Runs 1 to 3 are the first attempts,
kept further down. Runs 4 to 9 are the closure runs of release 1.0, each of
which decided the fix that went into the next, and runs 10 and 11 those of
release 1.1. Run 12 closes all four seeds.

## Closure runs

Each run synthesized `rtl/` of one commit with `syn/flow.sh synth` and
placed it with `syn/flow.sh pnr SEED` (static placer, router1), and
`syn/flow.sh check SEED` wrote the timing, crossing and placement reports.
Up to four seeds ran side by side. Tools: yosys 0.69, nextpnr-ecp5 0.11.1.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | Seeds routed | What it showed |
|---|---|---|---|---|---|---|
| 4 | d297fe1 | 27,723 | 5,490 | 43,419 | none of 1 (static), heap placer failed | congestion: router1 stalled at 209,335 of 229,822 arcs |
| 5 | 78eb3c2 | 27,746 | 5,419 | 41,719 | 1 of 1 | flop cuts and reset copies let the router finish in 32 min; merge and transmit fetch paths fail |
| 6 | df04ddc | 27,321 | 5,362 | 36,218 | 2 of 2, heap stopped | static placer kept; transmit and Ethernet RAMs placed across the die; one covariance reset net |
| 7 | 95d14cc | 26,766 | 5,374 | 29,114 | 4 of 4 | seeds 2 and 4 meet every clock, but the crossing check fails on DSP clock remapping |
| 9 | 0876ed1 | 26,610 | 5,375 | 30,065 | 4 of 4 | seeds 2, 3 and 4 meet every clock, hold and crossing; seed 1 misses clk_dp |
| 10 | aa451c0 | 27,281 | 5,478 | 30,686 | 3 of 4, seed 2 stopped | residual path in: seeds 1, 3 and 4 meet every clock, hold and crossing, seed 1's clk_dp path is gone; seed 2 still had 45,900 arcs to route after 79 min |
| 11 | 51848f9 | 27,862 | 5,482 | 28,453 | 4 of 4 | held-start limit and covariance store output registers in: seeds 1 and 3 meet every clock, hold and crossing; seeds 2 and 4 miss clk_dp by 0.17 ns |
| 12 | d3f9937 | 27,883 | 5,482 | 28,774 | 4 of 4 | multiplier and lane RAM anchors, queue room registered: all four seeds meet every clock, hold and crossing, in 26 to 29 min |
| 13 | a5083b7 with d0cfda1 | 29,243 | 5,576 | 29,606 | 4 of 4 | first eye scan in: all four seeds meet every clock, hold and crossing; 46,941 LUT4s by nextpnr's count |
| 14 | 027a936 | 29,160 | 5,571 | 29,580 | 4 of 4 | release 1.2: all four seeds meet every clock, hold and crossing; seed 3's router spent 775 s on its last arcs |

Run 8 (18cd45c) was stopped during placement once run 7's crossing report
showed the DSP problem, because its netlist still had it.

### Fmax by run (MHz)

| Clock | Target | 5 s1 | 6 s1 | 6 s2 | 7 s1 | 7 s2 | 7 s3 | 7 s4 | 9 s1 | 9 s2 | 9 s3 | 9 s4 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 83.6 | 127.4 | 117.0 | 122.6 | 131.8 | 115.4 | 133.3 | 111.6 | 126.8 | 145.6 | 138.5 |
| clk_eth | 125.0 | 140.9 | 120.7 | 171.4 | 161.8 | 172.5 | 152.5 | 167.1 | 155.0 | 150.8 | 179.0 | 172.5 |
| clk_rgmii_rx | 125.0 | 180.6 | 179.5 | 201.5 | 185.9 | 196.9 | 187.3 | 195.2 | 170.0 | 169.2 | 198.4 | 197.9 |
| clk_rx_a | 120.0 | 162.8 | 163.8 | 169.1 | 181.1 | 163.5 | 181.4 | 167.3 | 183.5 | 181.5 | 160.5 | 171.8 |
| clk_rx_b | 120.0 | 132.8 | 161.9 | 154.3 | 162.0 | 164.0 | 171.4 | 185.4 | 162.3 | 180.0 | 177.9 | 179.0 |
| clk_tx | 120.0 | 88.1 | 114.2 | 152.5 | 118.8 | 123.0 | 119.9 | 120.5 | 145.6 | 137.4 | 143.6 | 149.6 |
| clk_upd | 90.0 | 150.5 | 126.8 | 122.4 | 156.9 | 136.0 | 141.0 | 136.2 | 92.8 | 133.9 | 117.4 | 114.2 |
| SLICE | 41,820 | 31,583 | 30,148 | 29,940 | 28,726 | 28,823 | 28,948 | 29,088 | 28,955 | 28,816 | 28,725 | 28,722 |
| Crossings | | 96 | 96 | 96 | fail | fail | fail | fail | 96 | 96 | 96 | 96 |

Hold was met on every clock of every routed seed (worst 0.263 ns, run 7
seed 1 and run 9 seed 4, from the SDF). Run 9 used 153 of 208 DP16KD and
75 of 156 MULT18X18D.

### Run 4: congestion, and the placer comparison

At d297fe1 the design had 43,419 flops against 27,723 LUT4, and most of
the lane and engine flops carried a reset, so flops with different reset
and enable sets paired badly. router1 stalled with 209,335 of 229,822 arcs
left after 130,000 iterations and was stopped. The heap placer, nextpnr's
default, failed on the same netlist before routing:

```
ERROR: Unable to find legal placement for cell 'covariance.fold_shift_s_TRELLIS_FF_Q_5'
       of type 'TRELLIS_FF' after 10001 attempts
```

Fix: the reset came off every pure datapath register, the multipliers of
covariance, projection and sequence removal use their own input, pipeline
and output registers (`rtl/mult18_reg.v`), and redundant delay lines went
(runs/cov-ooc, runs/proj-ooc, runs/upd-ooc, runs/front-ooc). Each clk_dp
and clk_upd unit takes its own registered reset copy (`rtl/reset_tree.v`).

We compared the placers once more on the netlist of run 6, seed 1:

| Placer | Wire length after placement | Estimate clk_dp / clk_eth before routing | Routing |
|---|---|---|---|
| static | 409,702 | 105.7 / 79.0 MHz | finished, 20 min in all |
| heap | 610,022 | 80.4 / 57.1 MHz | 155,453 arcs left after 28 min, stopped |

The static placer stays, because it gives a third less wire and routes.

### Run 5: the router finishes

At 78eb3c2 (flop cuts in the update engine and Ethernet port, reset
copies) seed 1 routed in 32 minutes. clk_dp failed at 83.6 MHz on the
receive FIFO's RAM output decoded by the merge in the same cycle (4.26 ns
clock-to-output, 7 logic levels into the RAM clock enable), and clk_tx at
88.1 MHz on the transmit fetch pop. Both were fixed before run 6: a fabric
queue now sits between each receive FIFO and the merge, and the transmit
fetch and transmitter take their pops from registered flags.

### Run 6: RAMs across the die, one reset net

At df04ddc clk_dp passed on seed 1 (127.4 MHz) but clk_eth (120.7) and
clk_tx (114.2) failed. Both paths ran to block RAMs that the placer had put
far from their logic, link A's basis queue at X69 and the Ethernet response
buffer at X26:

```
routing  2.39  2.79 Net link_a_tx.basis_data[35] (56,24) -> (10,27)
routing  3.13  7.16 Net link_a_tx.basis_pop (10,27) -> (75,25)
routing  3.47  3.87 Net eth.frame... (104,19) -> (22,19)
routing  3.16  7.99 Net eth.frame... (22,19) -> (97,19)
```

Seed 2 failed clk_dp at 117.0 MHz on the covariance's reset copy, one net
from X63 to X122 through four LUTs into clock enables. Fixes:
`syn/floorplan.py` places the ten transmit and Ethernet RAMs beside their
pins (doc/floorplan.rst), and the covariance control and every covariance
and projection lane take a local reset copy.

### Run 7: DSP clock remapping

At 95d14cc (run 6 fixes and the projection's flop cuts, 29,114 flops)
seeds 2 and 4 met every clock and seeds 1 and 3 missed clk_dp and clk_tx by
up to 8%. The crossing check failed on all four seeds with 109 to 784
unclassified paths into or out of multipliers:

```
unclassified crossing clk_upd -> clk_dp: update_engine.engine.in_word_TRELLIS_FF_Q_19 (plain)
    to update_engine.engine.lane[2].mac.multiply_re_im.block/A1, 4.201 ns
```

The update engine's multipliers used their own registers on clk_upd.
Where one shared a DSP slice with a clk_dp multiplier, nextpnr moved its
clock to CLK2 (REG_INPUTA_CLK "CLK2", CLK0 on clk_dp) but timed the block's
registers on CLK0, so those paths were timed against the wrong clock. The
update engine keeps its multiplier registers in fabric since 0876ed1, so
only clk_dp multipliers are registered.

The failing setup paths of seeds 1 and 3 were the other link's FIFO hold
crossing the die into the RAM address of the transmit write side
(clk_dp, 8.15 and 8.66 ns), and rst_tx running from clock_reset through a
LUT to the left edge (clk_tx, 5.3 ns of wire). Since 18cd45c each transmit
FIFO write is registered after the cut decision, and the transmit units
take their own asynchronously set copies of rst_tx.

### Region constraints

Before anchoring the RAMs we checked whether the static placer honours
region constraints, on `tests/cases/region/region_top.v` (one multiplier
with its operand and result flops) and `tests/cases/region/region.py`,
which puts every fabric cell into one region of X100-X110, Y60-Y70:

```
yosys -p "read_verilog tests/cases/region/region_top.v rtl/mult18_reg.v;
          synth_ecp5 -nowidelut -top region_top -json region.json"
timeout 300 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json region.json --freq 250 --placer static|heap --pre-place tests/cases/region/region.py
```

| Placer | Result |
|---|---|
| static | stopped by the 300 s timeout, `overlap: FF=77.8%`, penalty still rising |
| heap | all 74 constrained cells inside the region after 6 s |

A first attempt that also put the multiplier into the region ran for
40 minutes without finishing, but that region holds no DSP site, so it
proves nothing and is not counted. Pinning a block RAM to a site with a
BEL attribute from `--pre-place` works with the static placer, which is
what `syn/floorplan.py` does.

### Run 9: closed on three seeds

At 0876ed1 seeds 2, 3 and 4 meet every clock and hold, and all 96
crossings of every seed are within their bounds. We commit seed 3, which
has the most clk_dp margin (145.6 MHz, 1.132 ns of slack). Its placement
picture has since been replaced by that of the release run (run 14).

Seed 1 misses clk_dp at 111.6 MHz. Its path starts at the scheduler's
fold_start and crosses four units in six LUTs before a flop of the merge:

```
clk-to-q  0.40  0.40 Source scheduler.fold_start_TRELLIS_FF_Q.Q
logic     0.18  2.09 Source covariance.sums_held_LUT4_B.F
logic     0.18  3.88 Source projection.proj_ready_LUT4_C_Z_LUT4_Z_1.F
logic     0.18  4.52 Source merge_halves.go_LUT4_Z.F
logic     0.18  7.49 Source merge_halves.move_a_LUT4_Z.F
setup     0.00  8.96 Source merge_halves.a_end_TRELLIS_FF_Q.DI
```

cov_ready is formed combinationally from the scheduler's fold_start, so
that the merge cannot start a symbol in the cycle a fold starts, and the
merge decodes it with proj_ready and sched_ready into its queue moves. A
registered ready that still blocks that cycle is the fix, not yet made. On
the same seed clk_upd passes with 3% margin (92.8 MHz): yosys shares one
operand register between two of the engine's fabric multipliers, and the
placer put the DSP block 79 columns from it (3.6 ns each way).

### Run 10: the residual path, registered readies

At aa451c0 the projection carries the residual path (one more EBR, three
more multipliers) and cov_ready and sched_ready are registers. The image
uses 154 of 208 DP16KD and 78 of 156 MULT18X18D. Seeds 1, 3 and 4 meet
every clock and hold, and all 96 crossings are within their bounds:

| Clock | Target | 10 s1 | 10 s3 | 10 s4 |
|---|---|---|---|---|
| clk_dp | 125.0 | 137.7 | 132.7 | 127.1 |
| clk_eth | 125.0 | 158.2 | 158.1 | 163.6 |
| clk_rgmii_rx | 125.0 | 180.5 | 183.6 | 173.3 |
| clk_rx_a | 120.0 | 174.5 | 145.4 | 166.7 |
| clk_rx_b | 120.0 | 177.3 | 172.1 | 161.8 |
| clk_tx | 120.0 | 130.6 | 136.0 | 133.3 |
| clk_upd | 90.0 | 143.6 | 109.2 | 106.2 |
| SLICE | 41,820 | 29,417 | | |

Seed 1, which missed clk_dp at 111.6 MHz in run 9 on the fold_start path,
now passes at 137.7 MHz. Seed 1's worst clk_dp path runs from the basis
queue's read pointer as seen on the write side, and seed 3's from its write
pointer, to the scheduler's queue-room compare (12 and 14 levels). Seed 4 passes by 0.130 ns on a projection lane whose
multiplier the placer put 37 columns from its adder (5.1 ns of routing):

```
clk-to-q  0.58  0.58 Source projection.gen_lane[3].lane_unit.complex_product.mult_3.block_registers.block.P28
routing   5.11  5.69 Net projection.gen_lane[3].lane_unit.complex_product.product_3[28] (79,58) -> (42,59)
```

The router on seed 2 moved slowly from the start (106,885 arcs left after
39 min, 45,900 after 79 min) and was stopped, because run 11 had the next
netlist. Seeds 1, 3 and 4 took 28, 27 and 40 min from placement to the end
of routing.

### Run 11: closed on two seeds, release 1.1

At 51848f9 the merge drops a start held 256 cycles and the covariance store
banks use the DP16KD output register. The flop count falls by 2,233 from
run 10, mostly the covariance store registers (2,244 in cov_top alone,
runs/cov-ooc). The release run repeats this run's placement, routing and
timing exactly (identical configurations on all four seeds), in 31, 19, 28
and 42 minutes (runs/release). The image uses 154 of 208 DP16KD and 78 of
156 MULT18X18D and 70% of the slices. Its LUT counts from the nextpnr log
of seed 3:

```
Info:     Total LUT4s:     45252/83640    54%
Info:         logic LUTs:  27862/83640    33%
Info:         carry LUTs:  10964/83640    13%
Info:           RAM LUTs:   4284/10455    40%
Info: 	        TRELLIS_COMB:   47477/  83640    56%
Info: 	        TRELLIS_RAMW:    1071/  10455    10%
```

The total of 45,252 adds the 2,142 cells of the LUT RAM write ports to
logic, carry and RAM LUTs. TRELLIS_COMB (47,477) counts every LUT site
used, and also the 2,222 carry cells (named $nextpnr_CCU2C in routed.json)
that nextpnr adds to start and end carry chains, 13,186 CCU2 halves
against the 10,964 of synthesis. The routed netlist of seed 3 has 27,865
logic, 13,186 CCU2, 4,284 DPRAM and 2,142 RAMW_BLOCK cells. The
specification's rule, LUT4 plus two per CCU2C, gives 38,826 and leaves LUT
RAM out.

| Clock | Target | 11 s1 | 11 s2 | 11 s3 | 11 s4 |
|---|---|---|---|---|---|
| clk_dp | 125.0 | 147.6 | 122.4 | 140.3 | 122.3 |
| clk_eth | 125.0 | 170.1 | 167.5 | 168.0 | 172.5 |
| clk_rgmii_rx | 125.0 | 185.5 | 187.6 | 186.6 | 179.8 |
| clk_rx_a | 120.0 | 154.4 | 161.9 | 173.9 | 177.9 |
| clk_rx_b | 120.0 | 162.7 | 163.1 | 174.0 | 171.0 |
| clk_tx | 120.0 | 133.7 | 135.2 | 137.5 | 138.9 |
| clk_upd | 90.0 | 140.4 | 135.9 | 139.9 | 99.1 |
| SLICE | 41,820 | 29,471 | 29,364 | 29,339 | 29,460 |
| Minutes | | 38 | 24 | 34 | 49 |

Hold is met on every seed (worst 0.263 ns) and all 96 crossings of every
seed are within their bounds. We keep seed 3 as the committed seed.

Seeds 2 and 4 miss clk_dp by 0.170 and 0.175 ns, each on a path that
crosses the die:

- Seed 2: a registered reset copy of the covariance control drives the
  clock enable of the control's multiplier register through three LUTs,
  with 2.5, 1.5 and 2.9 ns of routing between columns 60, 119, 104 and 57.
- Seed 4: a projection lane's MULT18X18D output goes 70 columns to its
  adder (5.3 ns of routing), as on run 10 seed 4 (37 columns, 5.1 ns).

```
seed 2  routing  2.54  2.94 Net covariance.accumulating_LUT4_C_Z[0] (60,64) -> (119,64)
seed 2  routing  2.86  8.17 Net covariance.multiplier_LUT4_B_D[2] (104,48) -> (57,37)
seed 4  routing  5.30  5.88 Net projection.gen_lane[6].lane_unit.complex_product.product_0[8] (106,58) -> (36,60)
```

Both are placements of the static placer rather than logic depth. Fixes
that follow from the reports, not yet made: anchor the projection lanes'
multipliers beside their lanes with the same pre-placement as the RAM
anchors (doc/floorplan.rst), and give each covariance lane its own copy of
the control's enable. The worst clk_dp path of seeds 1 and 3 runs from the
basis queue's read pointer to the scheduler's queue-room compare (14
levels, 1.22 and 0.87 ns of slack).

### Run 12: closed on four seeds

Run 11 left four causes, each read from its reports, and a router that took
up to 49 minutes. At d3f9937 every one is fixed at its cause:

| Run 11 report | Fix |
|---|---|
| seeds 1 and 3, clk_dp: `link_b_tx.bases.rd_binary_at_wr -> scheduler.count_full`, 14 levels | the scheduler registers the queue-room compare and decides on that flag (`rtl/sched.v`), proved safe in tb/queue_room |
| seed 2, clk_dp: `covariance.resets.branch[0]` through three LUTs to the CE of `covariance.multiplier`, 7.24 ns of routing | the exponent search's datapath registers take no reset, so their enables decode the search state alone (`rtl/cov_top.v`) |
| seed 4, clk_dp: lane 6 `product_0[8]` (106,58) -> (36,60), 5.30 ns | each projection lane's four multipliers and its basis RAM, and each update lane's four multipliers, have fixed sites (`syn/floorplan.py`, doc/floorplan.rst) |
| seed 4, clk_upd 99.1 MHz: `multiply_im_re.fabric.b_held[13]` (43,59) -> DSP (96,58) -> (60,59) | every fabric multiplier keeps its own operand registers (`rtl/mult18_reg.v`), and the anchors hold an update lane's blocks together |
| every seed, clk_tx: `io.transmit.rst_tx_LUT4_Z` -> `tx_b_data[3]$tr_io$IOL.LSR`, 5.7 to 6.1 ns of routing | rst_tx is the last synchronizer stage, not an OR of two equal stages (`rtl/cdc_reset_sync.v`) |

The router's log gives only arcs left and time, so we measured the
placements instead. The router time follows the wire length the placer
leaves, and it rises steeply above about 440,000:

| Run, seed | Wire length after placement | Router1 time |
|---|---|---|
| 10, 1 | 399,651 | 1,045 s |
| 10, 3 | 435,667 | 1,019 s |
| 10, 4 | 452,076 | 1,783 s |
| 10, 2 | 466,886 | stopped after 79 min |
| 11, 2 | 403,958 | 500 s |
| 11, 1 | 417,565 | 1,227 s |
| 11, 3 | 422,948 | 1,056 s |
| 11, 4 | 457,360 | 1,928 s |

In the routed netlists of run 11 the longest nets were the four bits of
`projection.emit_index`, about 2,600 wires each on seed 4, and the lane
nets that the placer stretched across the die: lane 6 of seed 4 had its
multipliers from X9 to X106 and its basis RAM at X24 Y70, and its
`basis_hold` bits each spanned about 130 tiles. Seed 4 had ten 8 x 8 tile
blocks above 7,500 used wires, seed 2 three. Besides the anchors, each lane
now reads its output buffer with its own copy of the index (`rtl/proj_top.v`).

| Clock | Target | 11 s1 | 11 s2 | 11 s3 | 11 s4 | 12 s1 | 12 s2 | 12 s3 | 12 s4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 147.6 | 122.4 | 140.3 | 122.3 | 137.7 | 138.3 | 136.0 | 141.7 |
| clk_eth | 125.0 | 170.1 | 167.5 | 168.0 | 172.5 | 162.8 | 169.7 | 163.6 | 166.0 |
| clk_rgmii_rx | 125.0 | 185.5 | 187.6 | 186.6 | 179.8 | 184.6 | 171.2 | 189.2 | 196.8 |
| clk_rx_a | 120.0 | 154.4 | 161.9 | 173.9 | 177.9 | 164.4 | 174.3 | 192.8 | 163.7 |
| clk_rx_b | 120.0 | 162.7 | 163.1 | 174.0 | 171.0 | 163.2 | 173.7 | 172.7 | 157.6 |
| clk_tx | 120.0 | 133.7 | 135.2 | 137.5 | 138.9 | 148.4 | 139.8 | 147.2 | 143.0 |
| clk_upd | 90.0 | 140.4 | 135.9 | 139.9 | 99.1 | 130.8 | 152.6 | 138.6 | 151.1 |
| SLICE | 41,820 | 29,471 | 29,364 | 29,339 | 29,460 | 29,270 | 29,379 | 29,343 | 29,455 |
| Wire length | | 417,565 | 403,958 | 422,948 | 457,360 | 358,504 | 352,186 | 363,259 | 371,448 |
| Router1 s | | 1,227 | 500 | 1,056 | 1,928 | 605 | 884 | 720 | 955 |
| Minutes | | 38 | 24 | 34 | 49 | 26 | 27 | 26 | 29 |

Hold is met on every seed (worst 0.263 ns, clk_dp of seed 4) and all 96
crossings of every seed are within their bounds. The least margin is the
PLL lock level into clk_eth on seed 4, 7.091 ns against 8.000 ns (0.930 ns
in run 11). The placed wire length fell by 13 to 19%, and the router time by
half on seeds 1 and 4. Seed 2 routed slower than in run 11 (884 against
500 s) but is still the second shortest run. The four seeds ran side by side
on a machine that other work kept at a load of 16 to 32 on 15 cores, so the
minutes include that sharing.

The worst paths now lie elsewhere, and none of them crosses a lane:

```
seed 2  clk_dp   routing  1.78  5.33 Net tx_drop (22,42) -> (7,27)
seed 1  clk_dp   routing  1.82  4.77 Net merge_halves.b_abort_LUT4_C_1_Z[3] (93,36) -> (73,28)
seed 2  clk_tx   routing  5.33  5.73 Net eth.tx_bus_write_LUT4_C_Z_LUT4_Z_D[0] (4,77) -> (62,19)
seed 4  clk_tx   routing  6.50  6.89 Net rst_tx (80,17) -> (0,92)
seed 1  clk_upd  routing  2.95  5.16 Net update_engine.request_pending_LUT4_A_Z[0] (87,41) -> (46,62)
```

On seeds 2 to 4 clk_dp is limited by the transmit cut decision, where either
link's FIFO hold reaches the other link's push through `tx_drop` (six LUTs,
7.06 to 7.35 ns), and on seed 1 by the merge's b-half abort. On seeds 1 and
2 clk_tx is limited by link B's event strobes into its frame counters,
which the placer put by the register bus at the top (X62 to X64 Y13 to
Y19), and on seeds 3 and 4 by rst_tx to link B's last data pin, now one flop
and 6.3 to 6.5 ns of wire.

The update engine's multipliers now have separate operand registers, which
adds 288 flops, and the lane index copies 32. The image uses 154 of 208
DP16KD and 78 of 156 MULT18X18D, as before.

Each changed unit was placed alone again at d3f9937, four seeds side by side
(runs/cov-ooc, runs/proj-ooc, runs/upd-ooc, runs/front-ooc), and the
covariance and projection also on seeds 5 to 8. Three seeds fall below the
third-faster rule on paths inside the lanes that this change did not touch:
the covariance's lane store merge (seed 2, 156.2 MHz) and the projection's
lane issue logic (seed 1, 156.5 MHz) and a lane's kill flag (seed 6,
166.3 MHz).

`syn/floorplan.py` was seen to fail on bad input. On the projection's
out-of-context netlist it stops with `floorplan: no cell
eth.host.request_words.0.0, ...`, and a copy without the name check stops
on the update engine's netlist with `floorplan: update lane 0 has 0
multipliers, not 4`.

Not checked or not done:

- A room figure two cycles old also passes the queue-room proof, because the
  queues take no word from the end of one commit to the next decision. The
  proof fails with the limit one word higher (68), which is the bad input
  tb/queue_room runs. Resets inside a commit are outside the proof.
- The unit table of doc/floorplan.rst and the placement picture were then
  still those of run 11 seed 3. Both now come from run 14.
- The planted-fault run (`make planted`) was not repeated. The four planted
  lines are unchanged.
- The router's own congestion report was not used. router1 prints none, and
  router2 was not run on these netlists.

### Run 13: the eye scan in the full device

Run 13 placed main at a5083b7 (the run 12 fixes, the link models and the
test-gap benches) merged with the receiver's first closed eye scan, d0cfda1,
before the scan's read-back and rounding fixes. It shows whether the scan
logic on both clk_rx domains disturbs the closure of run 12.

| Clock | Target | 13 s1 | 13 s2 | 13 s3 | 13 s4 |
|---|---|---|---|---|---|
| clk_dp | 125.0 | 153.9 | 154.8 | 155.4 | 144.3 |
| clk_eth | 125.0 | 160.6 | 152.4 | 168.6 | 162.7 |
| clk_rgmii_rx | 125.0 | 188.9 | 196.2 | 207.7 | 192.6 |
| clk_rx_a | 120.0 | 165.7 | 155.4 | 179.3 | 176.9 |
| clk_rx_b | 120.0 | 156.1 | 167.6 | 159.6 | 160.1 |
| clk_tx | 120.0 | 153.1 | 138.7 | 141.5 | 145.5 |
| clk_upd | 90.0 | 125.0 | 134.5 | 125.3 | 131.7 |
| SLICE | 41,820 | 30,245 | 30,244 | 30,146 | 30,233 |
| Wire length | | 383,183 | 377,502 | 369,271 | 392,160 |
| Router1 s | | 571 | 674 | 625 | 719 |
| Minutes | | 32 | 31 | 31 | 32 |

Every clock meets setup and hold on all four seeds, hold slack is 0.263 ns
or more, and all 96 crossings are within their bounds (least margin
0.738 ns, a handshake's request data into clk_eth on seed 2). The seeds ran
at a machine load of 20 to 50. On clk_rx the scan's worst paths are its
history and run trackers (6 to 7 levels, 155.4 to 179.3 MHz), inside the
receiver, and clk_dp is now limited by the merge's b-half start and end
flags from the projection's ready.

The scan costs LUTs. nextpnr counts 46,941 LUT4s in all (29,243 logic,
11,152 carry, 4,364 LUT RAM, 2,182 LUT RAM write ports), 1,668 more than
run 12, which leaves 59 of the requirements' 47,000. TRELLIS_COMB is 49,262.
By the specification's rule (LUT4 plus two per CCU2C) the design is 40,395
LUT4 equivalents.

### Run 14: release 1.2

The release run of 027a936 (runs/release) placed and routed the image with
the finished eye scan (56484c4), the covariance of d3f9937 and the run 12
fixes, on four seeds side by side while the simulations ran beside them.

| Clock | Target | 14 s1 | 14 s2 | 14 s3 | 14 s4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 140.1 | 133.5 | 149.4 | 141.3 | 6.8% (s2) |
| clk_eth | 125.0 | 165.1 | 168.1 | 155.5 | 167.5 | 24.4% (s3) |
| clk_rgmii_rx | 125.0 | 185.1 | 184.5 | 204.2 | 207.9 | 47.6% (s2) |
| clk_rx_a | 120.0 | 165.2 | 170.0 | 168.2 | 166.9 | 37.7% (s1) |
| clk_rx_b | 120.0 | 183.7 | 178.0 | 172.3 | 180.8 | 43.6% (s3) |
| clk_tx | 120.0 | 153.0 | 151.9 | 142.3 | 155.4 | 18.6% (s3) |
| clk_upd | 90.0 | 131.2 | 126.7 | 115.2 | 128.1 | 28.0% (s3) |
| SLICE | 41,820 | 30,187 | 29,999 | 30,242 | 30,196 | |
| Wire length | | 363,753 | 379,618 | 391,039 | 381,022 | |
| Router1 s | | 480 | 478 | 1,342 | 517 | |
| Minutes | | 28 | 28 | 43 | 29 | |

Every clock meets setup and hold on all four seeds, the worst hold slack is
0.263 ns, and all 96 crossings of every seed are within their bounds (least
margin 1.466 ns, a register request into clk_rx_a on seed 2). The image uses
154 of 208 DP16KD and 78 of 156 MULT18X18D, and nextpnr counts 46,848
LUT4s (29,160 logic, 11,142 carry, 4,364 LUT RAM, 2,182 LUT RAM write
ports) and 49,161 TRELLIS_COMB. The committed seed 3 is the picture below.

Run 14's seed 3 placement was the picture here until run 17 replaced it.

Seed 3 routed to the end, but its router spent 775 s on the last 1,971
arcs (iterations 302,000 to 305,639), against about 500 s for the whole of
the other seeds. Its placed wire length is the longest of the four, and we
did not find the congested region in the log, which gives only arcs and
time. The four seeds ran at a machine load of 4 to 40.

clk_dp is now limited on every seed by the transmit cut decision, where a
transmit FIFO's hold flag reaches the other link's push or symbol flags
through `tx_drop` (five or six LUTs):

```
seed 2  clk_dp  routing  1.87  2.27 Net link_a_tx.close_wr_hold (3,12) -> (3,45)
seed 2  clk_dp  routing  1.76  5.42 Net tx_drop (17,47) -> (6,31)
seed 2  clk_dp  setup    0.29  7.49 Source link_a_tx.symbol_open_TRELLIS_FF_Q.LSR
```

Registering the cut decision a cycle ahead is the fix that follows, not
made. The scan's own paths are the worst clk_rx paths on some seeds (the
down-sweep history, the centre pass), at 165 MHz or more.

### Run 15: the flash port and the registered cut decision

Run 15 placed and routed 34f30df, which adds the flash port (page buffer in
LUT RAM at that commit) and the registered transmit cut decision (8ba5b72),
on four seeds side by side at a machine load of 11 to 19.

| Clock | Target | 15 s1 | 15 s2 | 15 s3 | 15 s4 | Least margin | Run 14 least |
|---|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 154.9 | 139.9 | 142.7 | 146.3 | 11.9% (s2) | 6.8% |
| clk_eth | 125.0 | 160.4 | 152.1 | 156.7 | 159.3 | 21.7% (s2) | 24.4% |
| clk_rgmii_rx | 125.0 | 197.5 | 194.2 | 189.6 | 215.6 | 51.7% (s3) | 47.6% |
| clk_rx_a | 120.0 | 172.4 | 156.6 | 174.1 | 168.6 | 30.5% (s2) | 37.7% |
| clk_rx_b | 120.0 | 160.8 | 150.1 | 154.6 | 152.8 | 25.1% (s2) | 43.6% |
| clk_tx | 120.0 | 155.6 | 147.8 | 147.1 | 147.6 | 22.6% (s3) | 18.6% |
| clk_upd | 90.0 | 110.8 | 130.8 | 127.0 | 131.5 | 23.1% (s1) | 28.0% |
| Router1 s | | 1,113 | 1,460 | 1,162 | 1,109 | | |
| Minutes | | 39 | 43 | 39 | 38 | | |

Every clock met setup and hold on all four seeds, and the transmit cut
decision is the worst clk_dp path of none of them. clk_dp now ends on the
queue-room compare (seeds 1 and 4), the merge's sample select (seed 2) and
proj_ready into the merge (seed 3). nextpnr counted 47,493 LUT4s and
154 DP16KD.

The crossing check failed on every seed with one problem:

```
- unclassified crossing <async> -> clk_eth: flash_miso$tr_io (pin) to flash.in_progress_TRELLIS_FF_Q/DI, 8.260 ns
```

The flash port sampled MISO in a fabric flip-flop, which the placer put 8.0
to 8.3 ns of routing from the V2 ball, against the 3.5 ns that the flash
budget assumed (doc/timing.rst). That would leave no setup margin on a read.
The fix samples MISO in the I/O cell and launches chip select and MOSI from
I/O registers, so the pin paths no longer depend on the placement.

### Run 16: the first release 1.3 attempt

The release attempt at 35841b8 (runs/release) placed and routed the image
with the flash port's pins in I/O registers, the page buffer in one DP16KD,
the covariance store read a cycle ahead (8fa5079) and the projection lane's
registered start and kill decisions (3f13659).

| Clock | Target | 16 s1 | 16 s2 | 16 s3 | 16 s4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 150.2 | 146.9 | 145.8 | 145.8 | 16.6% (s3, s4) |
| clk_eth | 125.0 | 102.6 | 99.1 | 97.0 | 99.7 | fails on every seed |
| clk_rgmii_rx | 125.0 | 185.7 | 182.6 | 189.7 | 184.2 | 46.1% (s2) |
| clk_rx_a | 120.0 | 180.4 | 179.0 | 162.2 | 174.8 | 35.2% (s3) |
| clk_rx_b | 120.0 | 159.6 | 169.1 | 162.9 | 152.5 | 27.1% (s4) |
| clk_tx | 120.0 | 146.4 | 141.5 | 142.6 | 153.4 | 17.9% (s2) |
| clk_upd | 90.0 | 131.7 | 110.9 | 124.0 | 106.7 | 18.6% (s4) |
| Router1 s | | 1,559 | 738 | 1,042 | 830 | |

nextpnr counted 46,802 LUT4s, 49,135 TRELLIS_COMB, 32,133 flip-flops and
155 DP16KD. clk_eth failed on every seed on the flash port's I/O register
enables. The engine was placed about (67,24), and the enable took six LUTs
there before 5.56 ns of routing to the ball:

```
seed 2  clk_eth  logic    0.18  4.43 Source flash.mosi_update_LUT4_Z.F
seed 2  clk_eth  routing  5.56  9.99 Net flash.mosi_update (67,24) -> (11,95)
seed 2  clk_eth  setup    0.10 10.09 Source flash_mosi$tr_io$IOL.CE
```

15a279d feeds every output register from a fabric flop and SCK from a
second one, so the route to bank 8 starts at a register, and samples MISO
an edge later. The pins follow the engine by one cycle. The run was stopped
before its reports were written, so the crossing and placement reports of
these seeds do not exist.

### Run 17: release 1.3

The release run of fcc78c2 (runs/release) placed and routed the image with
the flash pins launched from fabric flops (15a279d) and every other change
of run 16, on four seeds side by side beside the simulation sets and, for
most of the run, two CI runs (load average 25 to 45).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 | Least margin | Release 1.2 |
|---|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 148.9 | 138.9 | 144.1 | 135.5 | 8.4% (s4) | 6.8% |
| clk_eth | 125.0 | 148.3 | 141.4 | 142.4 | 142.1 | 13.1% (s2) | 24.4% |
| clk_rgmii_rx | 125.0 | 206.8 | 196.1 | 200.2 | 195.1 | 56.1% (s4) | 47.6% |
| clk_rx_a | 120.0 | 174.6 | 162.2 | 176.8 | 172.9 | 35.2% (s2) | 37.7% |
| clk_rx_b | 120.0 | 158.5 | 158.7 | 151.0 | 162.8 | 25.8% (s3) | 43.6% |
| clk_tx | 120.0 | 143.5 | 147.8 | 151.2 | 153.2 | 19.6% (s1) | 18.6% |
| clk_upd | 90.0 | 126.0 | 140.5 | 124.3 | 116.4 | 29.3% (s4) | 28.0% |
| Worst hold slack, ns | | 0.358 | 0.263 | 0.263 | 0.359 | | |
| Minutes | | 65 | 80 | 68 | 69 | | |

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Router1 s | 911 | 1,731 | 1,167 | 1,042 |

Every clock meets setup and hold on all four seeds, no hold violation is in
any log, and all 96 crossings of every seed are within their bounds. The
image uses 155 of 208 DP16KD and 78 of 156 MULT18X18D, nextpnr counts 46,618
LUT4s (28,856 logic, 11,216 carry, 4,364 LUT RAM, 2,182 LUT RAM write
ports), 48,955 TRELLIS_COMB and 32,138 flip-flops, and seed 3 fills 30,573
of 41,820 slices (73%). Seed 3 was the committed seed, and its placement
was the picture here until run 19 replaced it.

The worst paths:

```
seed 4  clk_dp   covariance.cov_ready_TRELLIS_FF_Q -> merge_halves.a_sample_TRELLIS_FF_Q           6 levels, 135.5 MHz
seed 2  clk_dp   projection.proj_ready_TRELLIS_FF_Q -> merge_halves.queue_a_read_TRELLIS_FF_Q      6 levels, 138.9 MHz
seed 2  clk_eth  flash_miso$tr_io$IOL -> flash.in_progress_TRELLIS_FF_Q                           1 level,  141.4 MHz
seed 3  clk_eth  eth.host.reg_addr_TRELLIS_FF_Q_16 -> eth.master.ans_rdata_TRELLIS_FF_Q_6          6 levels, 142.4 MHz
```

The transmit cut decision is the worst clk_dp path of no seed, and clk_dp's
least margin rose from 6.8% (run 14) to 8.4%. clk_eth lost margin to the
flash port, whose MISO sample leaves the I/O cell on V2 for the engine. The
MISO crossing that the check reported in run 15 is gone, because the pin now
ends in an I/O register. Seed 2 routed to the end but spent its last 520 s
on 263 overused wires.

### Run 18: the crossing rule on the release 1.3 image

Run 18 placed and routed 1f1f8b3, whose RTL is that of release 1.3, on seed
3 alone (11 min on an idle machine). Its figures equal run 17 seed 3 to the
last digit. It ran the crossing check with the new rule that a level
synchronizer takes its input from a flop, a pin or a PLL lock with no logic
between, and the check failed:

```
- sync_locks: logic between the source and its level synchronizer (link_b_rx.receiver.state_TRELLIS_FF_Q, 2 LUT levels)
- sync_locks: logic between the source and its level synchronizer (link_a_rx.receiver.state_TRELLIS_FF_Q_2, 2 LUT levels)
- io.clocks.reset_sync: logic between the source and its level synchronizer (io.clocks.upd_reset.stage_TRELLIS_FF_Q, 1 LUT levels)
- io.clocks.reset_sync: logic between the source and its level synchronizer (io.clocks.dp_reset.stage_TRELLIS_FF_Q_1, 1 LUT levels)
```

The receivers' lock was decoded from the 3-bit state, and rst_dp and rst_upd
are the OR of two stage flops. 186e66e registers the lock in clk_rx and gives
the status synchronizer flop copies of rst_dp and rst_upd. Every other level
synchronizer of the design already had a flop, a pin or a PLL lock in front.

### Run 19: the mended image

Run 19 placed and routed 777f3af (RTL of 186e66e: the reinitialization mark,
energy_valid's power-up value, the ABT count, the registered lock and the
reset copies) on four seeds side by side at a load of 8 to 12.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Least margin | Run 17 least |
|---|---|---|---|---|---|---|---|
| clk_dp | 125.0 | 133.1 | 137.9 | 127.2 | 134.8 | 1.7% (s3) | 8.4% |
| clk_eth | 125.0 | 143.5 | 143.7 | 153.9 | 147.8 | 14.8% (s1) | 13.1% |
| clk_rgmii_rx | 125.0 | 198.8 | 175.5 | 198.3 | 201.2 | 40.4% (s2) | 56.1% |
| clk_rx_a | 120.0 | 170.5 | 174.6 | 175.7 | 156.0 | 30.0% (s4) | 35.2% |
| clk_rx_b | 120.0 | 162.6 | 166.7 | 150.9 | 163.5 | 25.8% (s3) | 25.8% |
| clk_tx | 120.0 | 139.5 | 144.9 | 146.3 | 138.6 | 15.5% (s4) | 19.6% |
| clk_upd | 90.0 | 133.3 | 128.4 | 123.5 | 126.1 | 37.2% (s3) | 29.3% |
| Worst hold slack, ns | | 0.359 | 0.263 | 0.263 | 0.263 | | |
| Router1 s | | 486 | 265 | 331 | 325 | | |
| Minutes | | 14 | 10 | 12 | 12 | | |

Every clock meets setup and hold on all four seeds, and all 96 crossings of
every seed are within their bounds under the new rule. nextpnr counts 46,704
LUT4s (86 more than run 17), 49,041 TRELLIS_COMB, 32,145 flip-flops and 155
DP16KD.

Seed 3 keeps 1.7% on clk_dp, on a reset branch into the merge's start
(`dp_resets.branch[5].chain.rst_out -> merge_halves.a_start`, 6 levels),
where run 17 had 15.3%. Nothing in the change touches that path, so the
placement moved it. Seed 2 has the largest least margin of the four (clk_dp
10.3%, clk_eth 15.0%, clk_tx 20.8%), and the committed seed (SEED in the
Makefile) is now 2, whose image the release packs. The picture below is
seed 2.

![Placement, run 19 seed 2](placement.png)

### Run 20: release 1.4

The release run of 49ce957 (runs/release) synthesized the same RTL as run 19
and gave the same figures on every seed, to the last digit, in 17 to 21
minutes a seed beside a CI run. Every clock and hold is met on all four
seeds and all 96 crossings are within their bounds. The committed seed 2
packs to 1,450,320 bytes.

## Runs 1 to 3

This is the first place and route of the whole image, `wrasse_top` with
TONES = 768, on the LFE5U-85F with the committed `syn/wrasse.lpf`. Every
clock takes its frequency from the LPF or from the PLL settings, and no
allow-fail or allow-unconstrained option is used. The image does not close.
clk_dp fails on every seed that routed, clk_tx on some, and router1 did not
finish most seeds within 25 to 70 minutes.

### Runs

RTL changed while the runs went on, so each run synthesized its own copy of
`rtl/` and names it.

| Run | Source | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | Seeds routed to the end |
|---|---|---|---|---|---|---|---|
| 1 | 766b566 with proj_top.v and proj_lane.v untracked and five upd_*.v modified | 26,058 | 6,430 | 33,849 | 153 | 76 | seed 2 |
| 2 | 9fd5798 | 25,343 | 6,162 | 33,558 | 153 | 75 | seed 2 |
| 3 | 45273e1 | 27,147 | 5,343 | 41,005 | 153 | 75 | seeds 3 and 4 |

Run 1 was the first check of the flow and used the working tree, with a
manifest of every file that differed from its commit. Runs 2 and 3 read
`rtl/` of their commit only. At 45273e1 the covariance and projection lanes
keep their hierarchy through synthesis, and nextpnr flattens them.

Tools: yosys 0.69, nextpnr-ecp5 0.11.1. The commands, from the repository
root:

```
REV=<commit> BUILD=build/impl/runN syn/flow.sh synth
BUILD=build/impl/runN syn/flow.sh pnr <seed>
BUILD=build/impl/runN syn/flow.sh check <seed>
```

which run

```
yosys -p "read_verilog -I<copy> <copy>/*.v; chparam -set TONES 768 wrasse_top;
          synth_ecp5 -nowidelut -top wrasse_top -json wrasse.json; tee -q -o wrasse.stat stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json wrasse.json --lpf syn/wrasse.lpf
    --placer static --router router1 --seed <seed> --report report.json --sdf wrasse.sdf
    --write routed.json --textcfg wrasse.config --log nextpnr.log --quiet
python3 tools/timing_report.py ...
python3 tools/cdc_check.py ...
python3 tools/placement_png.py ...
```

Up to four seeds ran side by side on the shared machine, whose load stayed
between 15 and 17 on 15 cores.

### Utilization

Run 3, seed 3. SLICE counts every slice with at least one placed cell.

| Resource | Used | Available | % |
|---|---|---|---|
| LUT4 (synthesis) | 27,147 | 83,640 | 32 |
| CCU2C (synthesis) | 5,343 | 41,820 | 13 |
| SLICE | 30,663 | 41,820 | 73 |
| TRELLIS_COMB | 45,654 | 83,640 | 55 |
| TRELLIS_FF | 41,005 | 83,640 | 49 |
| TRELLIS_RAMW | 972 | 10,455 | 9 |
| DP16KD | 153 | 208 | 74 |
| MULT18X18D | 75 | 156 | 48 |
| TRELLIS_IO | 37 | 365 | 10 |
| IOLOGIC | 18 | 224 | 8 |
| SIOLOGIC | 11 | 141 | 8 |
| DCCA | 9 | 56 | 16 |
| EHXPLLL | 2 | 4 | 50 |

The placement picture of run 3 was replaced by that of the committed seed
of run 9 above.

The picture, drawn by `tools/placement_png.py`, has one 5-pixel square per
tile in the colour of the unit with the most cells there: covariance red,
projection green, update engine yellow, Ethernet blue, sequence removal
orange, scheduler purple, link A and B receive cyan and magenta, link B and
A transmit lime and pink, registers teal, merge lavender, I/O brown,
nextpnr's own cells grey. The gaps across the die are the EBR rows.

### Timing

Fmax in MHz from nextpnr. A failing clock is marked.

| Clock | Target | Run 1, seed 2 | Run 2, seed 2 | Run 3, seed 3 | Run 3, seed 4 |
|---|---|---|---|---|---|
| clk_dp | 125.0 | 78.6 fail | 82.5 fail | 87.4 fail | 89.2 fail |
| clk_eth | 125.0 | 154.4 | 133.8 | 140.4 | 143.2 |
| clk_rgmii_rx | 125.0 | 180.3 | 158.9 | 202.1 | 194.7 |
| clk_rx_a | 120.0 | 132.4 | 135.9 | 146.3 | 143.6 |
| clk_rx_b | 120.0 | 131.4 | 146.5 | 160.0 | 144.4 |
| clk_tx | 120.0 | 111.1 fail | 89.2 fail | 142.3 | 134.0 |
| clk_upd | 90.0 | 100.9 | 131.6 | 107.5 | 126.4 |

Hold is met everywhere, with worst slacks between 0.317 and 0.361 ns on
every clock of every routed seed. nextpnr 0.11 prints hold only when a path fails, and no
log has such a line, so `tools/timing_report.py` computes the hold slack of
every register from the SDF minimum delays and nextpnr's register hold
times. nextpnr gives the global clock network zero delay (all 38,072
clock-pin arcs in the SDF of run 2 are 0), so these figures contain no
clock skew.

### Worst paths

Each failing clock, with its unit. The owner of the unit decides the fix;
the notes only say where the time goes.

clk_dp at 45273e1, merge (run 3 seed 3, 11.44 ns against 8.00 ns, and the
same path on seed 4 at 11.21 ns):

```
clk-to-q  4.263  4.263 link_a_rx.samples.storage.0.0.DOB11       (49,22)
logic     0.180  5.531 merge_halves.hunt_b_..._CCU2C_.F          (45,23)
logic     0.180  7.145 merge_halves.hunt_a_LUT4_B_Z_LUT4_Z.F     (45,25)
logic     0.180  8.241 merge_halves.go_LUT4_Z.F                  (46,28)
routing   2.264 10.505 merge_halves.tone_TRELLIS_FF_Q_LSR_LUT4_Z.D (65,51)
setup     0.287 11.439 merge_halves.antenna_TRELLIS_FF_Q_3.LSR   (65,50)
```

The read data of the link A receive FIFO is the block RAM output itself
(`head` in `cdc_fifo` is the RAM's own read register), and the merge decodes
it through four LUTs into the clear of its tone and antenna counters. The
RAM clock-to-output alone is 4.26 ns of the 8 ns.

clk_dp at 9fd5798, projection (run 2 seed 2, 12.13 ns):

```
clk-to-q  4.263  4.263 projection.store.0.7.DOB2                 (15,46)
routing   1.875  7.963 projection.basis_value_..._CCU2C_...B      (50,47)
   ... carry chain and saturation of link_word ...
setup     0.000 12.126 projection.basis_rd_data_TRELLIS_FF_Q_26.DI (54,45)
```

The host read of the basis store took the 16-RAM bank mux and rounded it in
the same cycle. At 45273e1 this path no longer limits clk_dp.

clk_tx, link B transmit FIFO (run 2 seed 2, 11.21 ns against 8.33 ns):

```
clk-to-q  0.395  0.395 io.clocks.tx_reset.stage_TRELLIS_FF_Q_1.Q  (60,12)
routing   3.639  4.936 link_b_tx.samples.rd_block_LUT4_Z.D        (17,50)
routing   1.537  6.653 link_b_tx.samples.head_valid_LUT4_C_1.D    (5,63)
logic     0.180  7.322 link_b_tx.samples.rd_fetch_LUT4_Z.F        (5,63)
routing   3.630 10.952 link_b_tx.samples.storage.0.0.CEB          (69,46)
```

rst_tx is the OR of two stages of its cdc_reset_sync, so it leaves through
a LUT. It crosses the die to the read side of the transmit sample FIFO
(`cdc_fifo` in `link_tx_fifo`), becomes `rd_block` and `rd_fetch`, and
drives the clock enable of the FIFO's block RAM, which the placer put in
the middle of the die at 74% EBR use. Both 3.6 ns wires are on this path.
At 45273e1 the same path start limits clk_tx on seed 3 too, but with the RAM
nearby it passes at 142 MHz.

### Routing

The router, not the timing, decided how long a run took. Where router1
finished, it took 29 to 48 minutes after 11 to 15 minutes of packing and
placement. On the other seeds the count of arcs left to route stopped
falling, and we stopped them:

| Run, seed | Router | Stopped after | Last router line (iterations, arcs left) |
|---|---|---|---|
| 1, seed 1 | router1 | 48 min | 392,000, 63,867 |
| 1, seed 3 | router1 | 50 min | 332,000, 34,348 |
| 1, seed 4 | router1 | 38 min | 193,000, 158,270 |
| 2, seed 1 | router1 | 39 min | 150,000, 145,341 |
| 2, seed 3 | router1 | 58 min | 102,000, 176,481 |
| 2, seed 4 | router1 | 71 min | 372,000, 64,378 |
| 2, seed 1 | router2 | 31 min | iteration 32, 4,965 wires overused |
| 2, seed 2 | router2 | 25 min | iteration 17, 8,210 wires overused |
| 3, seed 1 | router1 | 39 min | 141,000, 204,009 |
| 3, seed 2 | router1 | 39 min | 170,000, 197,212 |

The static placer is deterministic for a seed: the router2 run of seed 1
showed the same placement figures as the router1 run (timing cost 3758,
wire length 370,083 at refinement iteration 20). router2 got no further on
the same placements, so the congestion is in the placement and not a
weakness of one router. We did not try other placer or router settings. In
the routed seed of run 2, the most used 8 x 8 tile blocks lie in the
projection and update engine areas and in the centre, where sequence
removal, the registers and projection meet. They are within 7% of each
other, so no single spot stands out.

### Crossings

`tools/cdc_check.py` found 97 crossings in every routed seed, each
classified and within its bound. The list of run 3 seed 3 is in
`doc/timing.rst`. The least margins there:

| Crossing | From | To | Worst ns | Bound ns |
|---|---|---|---|---|
| eth.xing_tx.handshake request data | clk_eth | clk_tx | 7.850 | 8.333 |
| eth.xing_rx_b.handshake request data | clk_eth | clk_rx_b | 7.172 | 8.333 |
| eth.xing_dp.handshake request data | clk_eth | clk_dp | 6.802 | 8.000 |
| eth.xing_rx_a.handshake request data | clk_eth | clk_rx_a | 6.475 | 8.333 |

The register-bus request data passes up to eight LUTs of address decode in
the destination clock before its first register. It is held stable for at
least two destination cycles before the request toggle arrives, but the
check holds it to one period as for every crossing. The same crossing into
clk_dp came to 7.307 ns in run 2 seed 2 and 7.235 ns in run 3 seed 4, so
its margin moves by half a nanosecond from seed to seed. Every Gray pointer arrives within 1.8 ns with
no logic on the way.

On every seed it was run on, the script's worst path of every clock pair
equals nextpnr's own figure to 6 ps. The first version flagged the per-user
configuration LUT RAM in `dp_regs.v` as read in two clocks. Its read address
is the request data of the register bus, held by the handshake, so that
read is now timed as handshake data.

### Checks of the scripts

`tools/test_signoff.sh` places a two-clock design with one `cdc_fifo`
(tests/cases/signoff/) and runs the scripts on it and on bad inputs. All
nine cases give the expected result:

```
ok    timing of the good design (pass)
ok    crossings of the good design (pass)
ok    register crossing without synchronizer (fail)
ok    Gray pointer routed too long (fail)
ok    clock missing from the log (fail)
ok    LPF clock never timed (fail)
ok    unparsed log line (fail)
ok    report without critical paths (fail)
ok    missing SDF (fail)
0 case(s) failed
```

### Not checked

- The pins. nextpnr does not time I/O, and the budgets in `doc/timing.rst`
  rest on assumed figures. The RGMII receive budget depends on the clock
  insertion delay, which nextpnr does not model.
- Clock skew and insertion. The hold figures use nextpnr's model, in which
  every clock pin sees its clock at the same time.
- The bitstream of run 2 seed 2 packs with `ecppack --compress` (1.4 MB),
  but the design fails timing and nothing ran on hardware.
- The release asks for four reported seeds. No run has more than two seeds
  routed to the end, and the stopped seeds have no timing figures.
