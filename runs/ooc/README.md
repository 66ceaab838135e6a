# Every unit out of context

`make ooc` (tools/ooc.py) runs every runs/*-ooc script on seeds 1 to 4, at
most JOBS nextpnr runs at once, and prints one table of Fmax against each
unit's target, a third above its clock. We ran `make ooc JOBS=8` on a clean
clone of 6011135, whose rtl/ and syn/ are those of the release commit
027a936, beside the end of the release run. It
failed, as it must, on two figures. The table below is condensed from the
summary it wrote (build/ooc/summary.md), with the failing figures in bold.

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| proj_top | clk_dp | 167 | **156.47** | 172.44 | 178.35 | 175.59 |
| cov_top | clk_dp | 167 | 182.22 | **156.18** | 189.36 | 187.30 |
| link_rx | clk_rx | 160 | 185.56 | 186.43 | 175.44 | 192.79 |
| link_rx_fifo | clk_rx | 160 | 180.60 | 189.54 | 171.17 | 176.37 |
| link_rx_fifo | clk_dp | 167 | 197.55 | 223.31 | 205.63 | 209.42 |
| link_tx | clk_tx | 160 | 218.77 | 196.81 | 199.56 | 207.60 |
| link_tx_fifo | clk_tx | 160 | 180.18 | 181.16 | 179.34 | 180.77 |
| link_tx_fifo | clk_dp | 167 | 187.20 | 208.86 | 196.43 | 205.25 |
| upd_top | clk_upd | 120 | 144.57 | 146.52 | 148.43 | 151.47 |
| upd_top | clk_dp | 120 | 162.55 | 229.73 | 227.12 | 217.82 |
| eth_port | clk_eth | 167 | 177.94 | 179.92 | 173.67 | 181.36 |
| eth_port | clk_rgmii_rx | 167 | 222.37 | 199.24 | 210.84 | 203.00 |
| eth_port | clk_dp | 167 | 286.12 | 296.91 | 377.64 | 325.41 |
| eth_port | clk_rx_a | 167 | 308.74 | 380.08 | 345.42 | 326.37 |
| eth_port | clk_rx_b | 167 | 336.47 | 320.00 | 350.51 | 308.93 |
| eth_port | clk_tx | 167 | 357.65 | 375.09 | 345.78 | 315.26 |
| eth_port | clk_upd | 167 | 328.62 | 309.98 | 333.44 | 318.47 |
| stream | clk_dp | 167 | 175.50 | 187.37 | 184.30 | 187.16 |
| stream | clk_rx_a | 160 | 234.41 | 252.91 | 248.51 | 242.01 |
| stream | clk_rx_b | 160 | 243.72 | 250.75 | 258.46 | 244.38 |
| control | clk_dp | 167 | 193.95 | 179.34 | 192.01 | 197.08 |
| merge | clk_dp | 167 | 214.96 | 206.19 | 197.01 | 219.20 |
| sched | clk_dp | 167 | 188.82 | 194.14 | 188.39 | 187.20 |

90 of 92 figures meet their targets. The two that miss meet 125 MHz, and
the full device closes on all four seeds (runs/pnr-full, run 14):

- proj_top seed 1, 156.5 MHz: the lane issue logic, from `phase` through
  the kill and start decisions into `step_address` (six LUTs). Two
  reshapings of that logic moved the miss to other seeds (runs/proj-ooc).
- cov_top seed 2, 156.2 MHz: the eleven store banks merged into one
  register through four LUTs, 20 columns from the blocks. Splitting the
  merge fixed this seed but cost 202 LUT4 and moved the miss to seed 3
  (runs/cov-ooc), so it was taken back.

Registering the projection's start and kill decisions a cycle ahead, and
clearing the covariance's copy lane in idle cycles after the merge split,
are the fixes that follow. Neither was made. The eth_port clocks other than
clk_eth and clk_rgmii_rx, and upd_top's clk_dp, are judged at the frequency
their scripts place them at.

## After release 1.2: the third attempts

This record is of the release 1.2 RTL. The third attempt at each miss was
timed by its unit's own script, not by `make ooc` as a whole. The
covariance, reading its store a cycle ahead (8fa5079), meets 167 MHz on
seeds 1 to 8, 176.9 MHz or more (runs/cov-ooc). The projection, with the
lane's start and kill decisions registered a cycle ahead (3f13659), fixes
seed 1 (172.38 MHz) but misses on seed 2 (162.05 MHz, a lane multiplier 19
columns from its sum) and seed 6 (165.81 MHz, the reorder pick), both
placement routes (runs/proj-ooc). The flash port, new in release 1.3, meets
167 MHz on four seeds (runs/flash-ooc).

## At 0701503, the release 1.4 RTL

We ran `make ooc JOBS=12` on a clean clone of 0701503, whose rtl/ and syn/
are those of release 1.4 (49ce957), alone on the machine. It took 242 s and
failed, as it must, on three figures, all of the projection. 93 of 96
figures meet their targets. Every unit that the release 1.4 mends change
(scheduler, link receiver and transmitter, projection) is in the table.

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| proj_top | clk_dp | 167 | **159.16** | 169.23 | **163.64** | **164.83** |
| cov_top | clk_dp | 167 | 179.53 | 185.70 | 177.34 | 186.81 |
| link_rx | clk_rx | 160 | 188.54 | 179.53 | 195.43 | 184.26 |
| link_rx_fifo | clk_rx | 160 | 173.91 | 172.35 | 173.28 | 174.61 |
| link_rx_fifo | clk_dp | 167 | 194.86 | 194.51 | 216.40 | 228.15 |
| link_tx | clk_tx | 160 | 212.59 | 199.96 | 218.20 | 207.86 |
| link_tx_fifo | clk_tx | 160 | 178.83 | 180.80 | 180.73 | 177.65 |
| link_tx_fifo | clk_dp | 167 | 218.67 | 202.68 | 205.51 | 200.44 |
| upd_top | clk_upd | 120 | 144.57 | 146.52 | 148.43 | 151.47 |
| upd_top | clk_dp | 120 | 162.55 | 229.73 | 227.12 | 217.82 |
| flash_port | clk | 167 | 188.47 | 195.69 | 197.01 | 197.16 |
| eth_port | clk_eth | 167 | 174.92 | 175.22 | 171.26 | 176.40 |
| eth_port | clk_rgmii_rx | 167 | 205.38 | 202.47 | 198.85 | 205.38 |
| eth_port | clk_dp | 167 | 323.73 | 351.99 | 396.35 | 366.57 |
| eth_port | clk_rx_a | 167 | 305.72 | 338.07 | 347.71 | 386.40 |
| eth_port | clk_rx_b | 167 | 304.69 | 295.33 | 326.37 | 324.36 |
| eth_port | clk_tx | 167 | 380.81 | 324.04 | 314.37 | 290.61 |
| eth_port | clk_upd | 167 | 349.53 | 300.84 | 348.43 | 296.38 |
| stream | clk_dp | 167 | 175.50 | 187.37 | 184.30 | 187.16 |
| stream | clk_rx_a | 160 | 234.41 | 252.91 | 248.51 | 242.01 |
| stream | clk_rx_b | 160 | 243.72 | 250.75 | 258.46 | 244.38 |
| control | clk_dp | 167 | 193.65 | 183.89 | 174.00 | 173.79 |
| merge | clk_dp | 167 | 214.96 | 206.19 | 197.01 | 219.20 |
| sched | clk_dp | 167 | 180.31 | 179.50 | 183.52 | 189.57 |

The only projection change since its third attempt (3f13659, 172.38,
162.05, 178.48 and 172.83 MHz on seeds 1 to 4) is the power-up value of
`energy_valid`, one flop's initial state. It moved the misses from seed 2
to seeds 1, 3 and 4, each on a different path and each mostly routing:

| Seed | Path | Logic / routing |
|---|---|---|
| 1 | `rec_abort` through the emit decision into the reset of `lane_pop`, a 2.27 ns hop across 46 columns | 1.40 / 4.88 ns |
| 3 | `in0_kill` through the b FIFO write into `b_level`, 1.87 ns from column 82 to 111 | 1.63 / 4.48 ns |
| 4 | lane 3 multiplier output into its `sum_im` adder, 3.21 ns from column 114 to 65 | 2.00 / 4.07 ns |

Out of context the static placer has none of the full device's multiplier
and block RAM anchors, so the projection's figure follows where it drops the
blocks. In the full device, with the anchors, clk_dp meets 125 MHz on all
four seeds of the release run (runs/pnr-full, run 20). None of its four
worst clk_dp paths (runs/release/summary.md) is one of these: they end in
the merge (`a_start` on seeds 1, 3 and 4, `queue_a_read` on seed 2), from
`cov_ready`, a reset branch and `proj_ready`. The projection's out-of-context miss stays listed with these
figures (README, known issue 8). The other 93 figures, the mended scheduler
(179.50 MHz or more) and link units among them, meet their targets.
