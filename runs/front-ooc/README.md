# Out-of-context timing of the front end

We time the clk_dp front end alone at 167 MHz, a third above the 125 MHz clock, in four designs:

- `stream_ooc.v` joins the read sides of both receive FIFOs (`cdc_fifo`), the merge and sequence removal at 768 tones. The FIFO write sides are in the wrapper too, on clocks of their own.
- `control_ooc.v` joins the scheduler and the clk_dp register decode.
- `merge` and `sched` are each placed alone inside a wrapper that registers every port on clk_dp. `tools/ooc_boundary.py` writes the wrapper from the unit's port list at every run, so a port change in the unit needs no edit here.

`bash runs/front-ooc/ooc.sh 1 2 3 4` synthesizes each design with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` on each seed. Every unit and seed is one job with its own synthesis in `build/front/ooc/UNIT/seed-N/`, and up to `JOBS` jobs (4 by default) run side by side, one core each. `UNITS` picks the designs (all four by default), and a place and route still running after `PNR_TIMEOUT` (2 hours by default) is stopped. Clocks come from a `--pre-pack` script, with clk_dp at 167 MHz and the FIFO write clocks of the stream design at 160 MHz. The script prints the commit from `git describe --dirty`, the Fmax of every clock with its worst path, and exits non-zero if a clock misses its target, a figure is missing or synthesis or nextpnr fails.

The unconstrained ports of an out-of-context design are driven from nowhere, and nextpnr times no path from or to them. The stream and control figures therefore cover register-to-register paths inside each design only. The boundary registers of the merge and scheduler designs put the paths from their inputs, such as the ready inputs of the merge, under the clock.

## Merge and scheduler alone

Neither the registered readies nor the held-start limit of release 1.1 had been timed out of context. At 844e2e6, whose RTL is that of release 1.1 (51848f9), both units meet 167 MHz on seeds 1 to 4. The run was `python3 tools/ooc.py run --units merge sched --jobs 8`, eight place and route runs side by side:

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| merge | 214.96 MHz | 206.19 MHz | 197.01 MHz | 219.20 MHz |
| sched | 185.84 MHz | 179.63 MHz | 188.25 MHz | 191.94 MHz |

Every run we made from 17c69bc to 844e2e6 gave the same figures to the hundredth, and so did a run with clk_dp set to 400 MHz, so on these designs the static placer does not move with the constraint.

Cells of each unit alone (yosys `stat` after `synth_ecp5 -nowidelut -top UNIT`) and of the routed wrapper (nextpnr, seed 1):

| Unit | TRELLIS_FF | LUT4 | CCU2C | DPR16X4 | DP16KD | Wrapper TRELLIS_FF | Wrapper TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| merge | 460 | 237 | 74 | 0 | 0 | 694 | 422 |
| sched | 968 | 791 | 118 | 60 | 1 | 1,498 | 1,445 |

The merge has 11 flops more than the 449 at 9b45a84 below, which are the held-start counter (9), its registered compare and the expired flag. The boundary registers add 234 flops to the merge and 530 to the scheduler.

The worst path of every run is register to register inside the unit, except merge seed 4, which starts at the boundary register of `sched_ready`:

| Unit | Seed | Delay | Logic, routing | Levels | From | To |
|---|---|---|---|---|---|---|
| merge | 1 | 4.65 ns | 1.58, 3.07 ns | 5 | `hold_a` | `stall` clear (LSR) |
| merge | 2 | 4.85 ns | 1.30, 3.55 ns | 5 | `same_symbol` | `starts_b` enable |
| merge | 3 | 5.08 ns | 1.30, 3.78 ns | 5 | `hold_a` | `mode_a` enable |
| merge | 4 | 4.56 ns | 1.12, 3.45 ns | 4 | `sched_ready` (boundary) | `front_a_valid` |
| sched | 1 | 5.38 ns | 1.76, 3.62 ns | 6 | `host_request` | `user_rdata` clear (LSR) |
| sched | 2 | 5.57 ns | 1.76, 3.80 ns | 6 | `host_request` | `user_rdata` clear (LSR) |
| sched | 3 | 5.31 ns | 1.30, 4.02 ns | 5 | `stat_state` | `stat_wdata` |
| sched | 4 | 5.21 ns | 1.92, 3.29 ns | 4 | `op_old` (accepted count) | `op_new_held` |

The merge paths are the link state decisions: the FIFO hold and the registered symbol compare through `lost`, `broken` and `progress` into the enables of the mode and drain registers and the stall timer clear. On seed 4 the ready goes through `go` and the pop into the move of link A's queue:

```
clk-to-q  0.40  0.40 Source sched_ready_q_TRELLIS_FF_Q.Q
logic     0.18  2.12 Source unit.go_LUT4_Z.F
logic     0.18  3.48 Source unit.free_a_LUT4_Z.F
logic     0.18  4.44 Source unit.move_a_LUT4_Z.F
setup     0.00  4.56 Source unit.front_a_valid_TRELLIS_FF_Q.DI
```

The held-start timer is on none of the eight worst paths. In the scheduler, seeds 1 and 2 end on the host answer decode, from `host_request` into the clear of `user_rdata`, a load of zero that yosys maps to the LSR pin. Seed 3 ends on the statistics state decode into the write-data select, and seed 4 on the accepted count through its saturation test and 16-bit increment into `op_new_held` (four LUT levels and a carry chain). Every path keeps at least 0.42 ns of the 5.99 ns period, so we propose no change.

To see what the boundary registers change, we also placed the units as their own top, as runs/cov-ooc and runs/proj-ooc do, by hand with the same commands at 844e2e6. Without them the merge ranges from 206.40 to 212.59 MHz and the scheduler from 186.57 to 193.76 MHz, and every scheduler seed ends on the statistics block RAM output into `stat_held` (4.26 ns clock-to-output and 0.90 to 1.10 ns of routing). The ready path of merge seed 4 is not in those runs, because its input is a port.

| Unit | Ports | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| merge | open | 209.64 MHz | 212.59 MHz | 206.78 MHz | 206.40 MHz |
| merge | registered | 214.96 MHz | 206.19 MHz | 197.01 MHz | 219.20 MHz |
| sched | open | 193.76 MHz | 191.57 MHz | 186.57 MHz | 191.61 MHz |
| sched | registered | 185.84 MHz | 179.63 MHz | 188.25 MHz | 191.94 MHz |

What these runs do not cover:

- The boundary registers assume that every input of the unit comes from a flop and every output goes into one. In the device some do not. The merge's `config_user` reaches the register decode's LUT RAM and returns as `config_data`, `sched_ready` passes one AND with the reset after its register, and `fold_start_next` leaves the scheduler through logic. The basis queue levels (`bqa_level`, `bqb_level`) reach the queue-room compare from the queue's pointers through 12 to 14 levels in the full runs (runs/pnr-full, runs 10 and 11), a path that these runs cut at the boundary register.
- Only the worst path of each run was read, so the slack of the held-start compare and of the other ready paths is known only to be above the worst.
- Hold timing was not checked.

## All units

`make ooc` (`python3 tools/ooc.py run`) runs every script of runs/*-ooc on seeds 1 to 4 at the checked-out commit and prints one table of unit, seed, clock, Fmax, target, result and commit, also written to `build/ooc/summary.md`:

| Script | Units | Targets |
|---|---|---|
| runs/link-ooc | link_rx, link_rx_fifo, link_tx, link_tx_fifo | clk_rx and clk_tx 160 MHz, clk_dp 167 MHz |
| runs/cov-ooc | cov_top | clk_dp 167 MHz |
| runs/proj-ooc (static placer) | proj_top | clk_dp 167 MHz |
| runs/front-ooc | stream, control, merge, sched | clk_dp 167 MHz, clk_rx_a and clk_rx_b 160 MHz |
| runs/upd-ooc | upd_top | clk_upd 120 MHz |
| runs/eth-ooc | eth_port | clk_eth and clk_rgmii_rx 167 MHz |

A clock that a script constrains beyond these, such as the crossing clocks of eth_port or clk_dp of upd_top, is judged at the frequency the script places it at. Each script call takes one nextpnr slot of `JOBS`, except eth-ooc, which places two seeds at a time and takes two. Reports of the units are deleted before the calls, so a figure from an earlier run is never read. The run fails if a call exits non-zero or runs past `--timeout` (4 hours), a report or a required clock is missing, an Fmax is below its target, a script places a clock below its target, or the commit changes during the run. `--units`, `--seeds` and `--target UNIT:CLOCK=MHZ` narrow the run or raise a target. A target given lower than the table's is refused.

We ran only merge and sched this way. Each of these bad inputs failed as it should, at 844e2e6:

| Input | Result |
|---|---|
| `--target merge:clk_dp=250` | 4 of 4 figures fail, "below target, placed at 167.00 MHz", exit 1 |
| `--target sched:clk_upd=120` | clk_upd "no figure" on 4 seeds, exit 1 |
| a `nextpnr-ecp5` on PATH that exits 127 | merge seed 1 "no report", the call exits 1, exit 1 |
| `ooc.sh` copy with clk_dp at 400 MHz, merge and sched | every job "FAIL (below target)" and "nextpnr exit 1", exit 1 |

The other units were not placed here, so `make ooc` has not run to the end, and the control wrapper with its new ports was synthesized only (see Results).

## Merge behind the receive FIFOs

In the full runs at 45273e1 (runs/pnr-full, run 3) clk_dp failed at 87 and 89 MHz on a path from the receive FIFO's block RAM output through the merge's pairing logic into the tone counter clear. The stream wrapper did not contain the FIFOs then, so it never saw this path. With the FIFO read sides added, the committed RTL of d297fe1 showed it on every seed:

```
clk-to-q  4.26  4.26 Source fifo_b.storage.0.0.DOB12
logic     0.18  6.24 Source merge.waiting_b_LUT4_A_Z_LUT4_Z_1.F
logic     0.18  8.26 Source merge.go_LUT4_Z.F
logic     0.18  9.64 Source fifo_b.rd_fetch_LUT4_Z.F
setup     0.26 10.74 Source fifo_b.storage.0.0.CEB
```

The pop decision also went back into the FIFO's read enable and RAM clock enable in the same cycle. The fix, in `merge.v`:

- Each link's FIFO head goes into a two-entry queue in fabric and from there into a front register, which carries the entry kind as one flag per kind. The RAM output reaches the queue through no logic, and the FIFO read enable depends only on the queue's registered count, so the pop decision stays inside the merge.
- The FIFO hold is delayed by a cycle with the data and flushes the queue and front register.
- The symbol compare of the two STARTs is registered. A pair is only decided on STARTs that have waited at both heads since the previous cycle, so the compare always sees the entries it decides on.
- Each pairing and stall timer is compared with the timeout less one and the result registered. A new timeout is seen two cycles later.
- The body pops (pair, both ends, broken with a close) are written as one flat term per link.

The merge's outputs are unchanged word for word. The only difference in timing is that entries reach the merge two cycles later. tb/front passes every case, including a new one in which a link's FIFO is cleared while its START waits alone, and two faults planted in the queue (a take without room, no flush on hold) are caught.

Sequence removal now uses the multiplier blocks' own input, pipeline and output registers through `mult18_reg` (three cycles, as before), and its symbol headers wait in a 16-entry LUT RAM queue in place of an 11-stage shift register. Its latency stays at 11 cycles.

## Results

Stream half, final netlists after routing. Synthesis counts from `stream_stat.txt`, Fmax of clk_dp per seed:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_FF | LUT4 | CCU2C | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|
| d297fe1 (before) | 93.11 MHz | 96.37 MHz | 96.36 MHz | 92.41 MHz | 2,561 | 608 | 281 | 18 | 28 | 8 |
| 9b45a84 (after) | 175.22 MHz | 179.82 MHz | 178.32 MHz | 183.82 MHz | 1,823 | 719 | 289 | 24 | 28 | 8 |

The FIFO write clocks pass at 160 MHz on every run (192 to 265 MHz). The worst path after the fix is the RAM output into the queue, which is the RAM's clock-to-output and a wire (seed 1):

```
clk-to-q  4.26  4.26 Source fifo_b.storage.0.0.DOB17
routing   1.44  5.71 Net rxb_data[17] (69,46) -> (66,57)
setup     0.00  5.71 Source merge.queue_b_0_TRELLIS_FF_Q_13.M
```

On seed 2 it is the group-sum LUT RAM read, add and write in sequence removal (5.56 ns).

The units alone, from `synth_ecp5 -nowidelut -flatten` of each module (FF with LSR counts every flop whose LSR pin is used, which includes constant loads that yosys maps to LSR):

| Unit | FF before | FF with LSR before | FF after | FF with LSR after | LUT4 after |
|---|---|---|---|---|---|
| merge | 207 | 82 | 449 | 100 | 223 |
| seq_remove (768 tones) | 2,096 | 45 | 1,116 | 53 | 366 |

The merge gains 242 flops for the two queues, the front registers and the registered compares. Sequence removal loses 768 operand and product flops to the multiplier blocks and 242 header flops to the LUT RAM queue.

The control half was not rerun, because its RTL did not change. Its last figures, 180.25 and 185.67 MHz on seeds 1 and 2 with 1,319 FF, 1,409 LUT4, 620 CCU2C and 1 DP16KD, are from the final netlist in the table below. The scheduler has since gained the energy inputs, `fold_start_next` and the host's energy block, and the register decode the cut counter. The wrapper left those ports open until 17c69bc, so yosys removed the energy slot and its statistics writes. With them connected, yosys gives 1,457 TRELLIS_FF, 1,520 LUT4, 326 CCU2C, 92 DPR16X4 and 1 DP16KD at 844e2e6. That netlist has not been placed.

## What limited the clock

We started well short on both halves and fixed one path at a time. Each row is a full place and route on seed 1.

| Half | Change | Fmax | Critical path after the change |
|---|---|---|---|
| stream | sequence table in 24 simple dual-port blocks | 126.77 MHz | block RAM clock-to-output (4.26 ns) into a 24-block read mux |
| stream | table banked by tone, each bank output registered | 135.32 MHz | three-operand add and saturation of the LS estimate |
| stream | exact sums registered before rounding | 161.81 MHz | rounding increment followed by the saturation compare |
| stream | range checks moved beside the increment | 151.19 MHz | shared operand register to four multipliers, 2.2 ns of routing |
| stream | one operand register pair per multiplier | 156.18 MHz (166.11 MHz on seed 2) | multiplier output to a product register by the adders (seed 2: collision bypass that yosys built after each bank) |
| stream | `no_rw_check` on the banks | 158.23 MHz | multiplier output to the product register, 1.50 ns |
| stream | second product register | 166.75 MHz | operand register to multiplier (1.58 ns) and multiplier (3.07 ns) |
| stream | operand copies without clock enable, fed from one held sequence word | 174.40 MHz | operand register to multiplier and multiplier |
| stream | host read fix | 172.71 MHz | pairing timeout compare into the link mode registers |
| stream | power-up values for the group sums, header delay as a shift register | 174.89 MHz | operand register to multiplier and multiplier |
| stream | receive FIFO read sides added to the wrapper (d297fe1) | 93.11 MHz | FIFO RAM output through the pairing decision into the FIFO RAM clock enable |
| stream | two-entry fetch stage whose front register loads from the RAM or the spare entry, multiplier blocks' own registers, header LUT RAM queue | 161.52 MHz | FIFO RAM output through the front register's source mux |
| stream | RAM output into a two-entry queue, front register loaded from the queue only | 182.42 MHz (167.56 MHz on seed 3) | pairing timeout compare into the link mode registers |
| stream | timeout compares on the next value | 159.06 MHz | saturating increment, then the compare, into the flag |
| stream | timeout compares against the timeout less one (9b45a84) | 175.22 MHz | FIFO RAM output into the queue |
| control | first netlist | 93.25 MHz | statistics block RAM output straight into an increment and a compare |
| control | statistics word and elapsed time registered | 155.88 MHz | warm-up compare inside the user-state read-modify-write |
| control | start answer registered | 165.23 MHz | next-state logic into the LUT RAM write data |
| control | user-state write staged | 166.17 MHz | grant mux into the LUT RAM address |
| control | `no_rw_check` on the statistics RAM | 166.56 MHz | grant mux into the LUT RAM address |
| control | grant registered before the LUT RAM read | 187.16 MHz | statistics block RAM clock-to-output into its holding register |
| control | counter clear wins over an increment (final netlist) | 180.25 MHz | held-user compare through the reinitialization decision into the next state |

Two findings are worth keeping:

- As a true dual-port memory (stream read, host read and write) the sequence table mapped to 48 blocks and a multiplier for the sequence offset. Host reads now share the stream's read port in cycles without a tone start, so the table is simple dual-port and fits 24 blocks in 4096x4 mode.
- Yosys built collision logic behind every table bank, one LUT per bit after the 4.26 ns block RAM output. Neither memory ever uses a word read in the cycle it is written, so both carry `no_rw_check`, which removed 108 LUTs.

## Registered queue room

Since d3f9937 the scheduler decides on a registered queue-room flag, because
the compare of the crossed queue levels was the worst clk_dp path of run 11
on seeds 1 and 3 (runs/pnr-full). tb/queue_room holds the proof. The control
half at d3f9937, four seeds side by side, gives 177.59, 172.09, 185.46 and
187.51 MHz.

## Notes

- Yosys does not pack registers into MULT18X18D, so sequence removal instantiates `mult18_reg`, which sets the block's own registers. Before that, plain operand copies without a clock enable, one set per multiplier, were what let the placer put them beside their blocks.
- Pipeline latency of sequence removal grew from 6 to 11 cycles through the earlier fixes. That is 88 ns against the 0.1 us given to sequence removal in the latency budget. The scheduler answers a symbol start with the projection inputs 5 cycles after `merge_start`, ahead of `sym_start` at 11. The merge's fetch queue adds two clk_dp cycles (16 ns) ahead of it.
- No full place and route of the image has been run with these changes, so the full-device figure of clk_dp is still the one of runs/pnr-full.
