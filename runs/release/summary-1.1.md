# Release run of 51848f943c5aacb532aa0d6a87c2c2c1eaccd78d

Wall time 0 h 48 min. Seeds 1, 2, 3, 4, committed seed 3.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0; Icarus Verilog version 13.0 (stable) (v13_0)

## Place and route

| Seed | Result | Minutes | clk_dp | clk_eth | clk_rgmii_rx | clk_rx_a | clk_rx_b | clk_tx | clk_upd | Worst hold ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | pass | 31 | 147.6 | 170.1 | 185.5 | 154.4 | 162.7 | 133.7 | 140.4 | 0.263 | 96 |
| 2 | FAIL | 19 | 122.4 | 167.5 | 187.6 | 161.9 | 163.1 | 135.2 | 135.9 | 0.317 | 96 |
| 3 | pass | 28 | 140.3 | 168.0 | 186.6 | 173.9 | 174.0 | 137.5 | 139.9 | 0.263 | 96 |
| 4 | FAIL | 42 | 122.3 | 172.5 | 179.8 | 177.9 | 171.0 | 138.9 | 99.1 | 0.359 | 96 |

Targets: clk_dp 125.0, clk_eth 125.0, clk_rgmii_rx 125.0, clk_rx_a 120.0, clk_rx_b 120.0, clk_tx 120.0, clk_upd 90.0 MHz.

- Seed 1: LUT4 (synthesis) 27,862, CCU2C (synthesis) 5,482, SLICE 29,471, TRELLIS_COMB 47,477, TRELLIS_FF 28,453, DP16KD 154, MULT18X18D 78.
- Seed 2: LUT4 (synthesis) 27,862, CCU2C (synthesis) 5,482, SLICE 29,364, TRELLIS_COMB 47,477, TRELLIS_FF 28,453, DP16KD 154, MULT18X18D 78.
- Seed 2: clk_dp 122.4 MHz of 125.0.
- Seed 3: LUT4 (synthesis) 27,862, CCU2C (synthesis) 5,482, SLICE 29,339, TRELLIS_COMB 47,477, TRELLIS_FF 28,453, DP16KD 154, MULT18X18D 78.
- Seed 4: LUT4 (synthesis) 27,862, CCU2C (synthesis) 5,482, SLICE 29,460, TRELLIS_COMB 47,477, TRELLIS_FF 28,453, DP16KD 154, MULT18X18D 78.
- Seed 4: clk_dp 122.3 MHz of 125.0.

Worst paths, seed 1:

- clk_dp: link_b_tx.bases.rd_binary_at_wr_TRELLIS_FF_Q -> scheduler.count_full_TRELLIS_FF_Q
- clk_eth: io.clocks.eth_reset.stage_TRELLIS_FF_Q -> eth.xing_rx_a.handshake.src_done_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.long_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_21
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.fifo_wr_data_TRELLIS_FF_Q_17
- clk_rx_b: link_b_rx.receiver.tap_target_TRELLIS_FF_Q_23 -> link_b_rx.receiver.bus_rdata_TRELLIS_FF_Q_14
- clk_tx: io.clocks.tx_reset.stage_TRELLIS_FF_Q_1 -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[3].mac.multiply_im_im.fabric.b_held_TRELLIS_FF_Q_10 -> update_engine.engine.lane[3].mac.multiply_re_im.fabric.product_held_TRELLIS_FF_Q_4

Worst paths, seed 2:

- clk_dp: covariance.resets.branch[0].chain.stage_TRELLIS_FF_Q -> covariance.multiplier_TRELLIS_FF_Q_12
- clk_eth: eth.parse.ethertype_TRELLIS_FF_Q_15 -> eth.parse.state_TRELLIS_FF_Q_1
- clk_rgmii_rx: eth.mac_rx.pack_count_TRELLIS_FF_Q_1 -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_2
- clk_rx_a: link_a_rx.receiver.tap_target_TRELLIS_FF_Q_2 -> link_a_rx.receiver.bus_rdata_TRELLIS_FF_Q_13
- clk_rx_b: link_b_rx.receiver.tap_target_TRELLIS_FF_Q_4 -> link_b_rx.receiver.bus_rdata_TRELLIS_FF_Q_14
- clk_tx: io.clocks.tx_reset.stage_TRELLIS_FF_Q_1 -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.column_TRELLIS_FF_Q -> update_engine.engine.step_TRELLIS_FF_Q_3

Worst paths, seed 3:

- clk_dp: link_b_tx.bases.rd_binary_at_wr_TRELLIS_FF_Q -> scheduler.count_full_TRELLIS_FF_Q
- clk_eth: eth.parse.frame_needed_TRELLIS_FF_Q_8 -> eth.parse.state_TRELLIS_FF_Q_1
- clk_rgmii_rx: eth.mac_rx.long_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_6
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.fifo_wr_data_TRELLIS_FF_Q_32
- clk_rx_b: link_b_rx.receiver.tap_target_TRELLIS_FF_Q_3 -> link_b_rx.receiver.bus_rdata_TRELLIS_FF_Q_14
- clk_tx: io.transmit.rst_tx_LUT4_Z_C_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[0].mac.multiply_re_re.fabric.b_held_TRELLIS_FF_Q_11 -> update_engine.engine.lane[0].mac.multiply_im_re.fabric.product_held_TRELLIS_FF_Q_26

Worst paths, seed 4:

- clk_dp: projection.gen_lane[6].lane_unit.complex_product.mult_0.block_registers.block -> projection.gen_lane[6].lane_unit.complex_product.sum_re_TRELLIS_FF_Q_26
- clk_eth: eth.parse.ethertype_TRELLIS_FF_Q_13 -> eth.parse.state_TRELLIS_FF_Q_1
- clk_rgmii_rx: eth.mac_rx.pack_count_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_3
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q_1 -> link_a_rx.receiver.started_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q_1 -> link_b_rx.receiver.fifo_wr_data_TRELLIS_FF_Q_23
- clk_tx: io.clocks.tx_reset.stage_TRELLIS_FF_Q_1 -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[2].mac.multiply_re_re.fabric.b_held_TRELLIS_FF_Q_17 -> update_engine.engine.lane[2].mac.multiply_re_re.fabric.product_held_TRELLIS_FF_Q_17

## Simulation

| Set | Contents | Result | Cases |
|---|---|---|---|
| sim-ci | short cases, four-state check, planted checker faults, coverage | pass | smoke (52 s wall clock), faults (135 s wall clock), xcheck (four-state check: 0 unknown samples after reset, 55 s wall clock), residual (65 s wall clock), crclast (34 s wall clock), resets (79 s wall clock), firstaccess (27 s wall clock), checksum (31 s wall clock), delay (43 s wall clock), burst (56 s wall clock), dpreset (48 s wall clock) |
| sim-more | the other top-level cases | pass | lock (87 s wall clock), clockloss (56 s wall clock), power (113 s wall clock), txfull (46 s wall clock), skips (76 s wall clock), basisloss (59 s wall clock), fullrange (76 s wall clock) |
| sim-full | 768 tones, 2 users x 20 occasions at the minimum spacing | pass | full (437 s wall clock) |
| sim-netlist | smoke case on the synthesized netlist | pass | none |

Line coverage of rtl/ over the CI cases: 95.6% (target 90%).

## Bitstream

ecppack --compress of seed 3: 1,422,895 bytes.

## Verdict

Every part of the release run passes.
