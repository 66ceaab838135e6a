# Out-of-context timing of the front end

We time the clk_dp front end in two halves, each alone at 167 MHz, a third above the 125 MHz clock:

- `stream_ooc.v` joins the read sides of both receive FIFOs (`cdc_fifo`), the merge and sequence removal at 768 tones. The FIFO write sides are in the wrapper too, on clocks of their own.
- `control_ooc.v` joins the scheduler and the clk_dp register decode.

`bash runs/front-ooc/ooc.sh 1 2 3 4` synthesizes both with `synth_ecp5 -nowidelut` and places and routes them with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, two runs side by side, one core each. Clocks come from a `--pre-pack` script: clk_dp at 167 MHz and the FIFO write clocks at 160 MHz. `HALVES=stream` runs the stream half only. Products go to `build/front/ooc/`. The unconstrained ports are driven from nowhere in this mode, so the figures cover register-to-register paths inside each half only.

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

The control half was not rerun, because its RTL did not change. Its last figures, 180.25 and 185.67 MHz on seeds 1 and 2 with 1,319 FF, 1,409 LUT4, 620 CCU2C and 1 DP16KD, are from the final netlist in the table below.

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
