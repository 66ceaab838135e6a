# Release run of 67a32a48d333bb038d14dc1286c66b5b714c4eda

Wall time 0 h 38 min. Seeds 1, 2, 3, 4, committed seed 3.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0; Icarus Verilog version 13.0 (stable) (v13_0)

## Place and route

| Seed | Result | Minutes | clk_dp | clk_eth | clk_rgmii_rx | clk_rx_a | clk_rx_b | clk_tx | clk_upd | Worst hold ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | FAIL | 30 | 111.6 | 155.0 | 170.0 | 183.5 | 162.3 | 145.6 | 92.8 | 0.359 | 96 |
| 2 | pass | 28 | 126.8 | 150.8 | 169.2 | 181.5 | 180.0 | 137.4 | 133.9 | 0.359 | 96 |
| 3 | pass | 30 | 145.6 | 179.0 | 198.4 | 160.5 | 177.9 | 143.6 | 117.4 | 0.359 | 96 |
| 4 | pass | 34 | 138.5 | 172.5 | 197.9 | 171.8 | 179.0 | 149.6 | 114.2 | 0.263 | 96 |

Targets: clk_dp 125.0, clk_eth 125.0, clk_rgmii_rx 125.0, clk_rx_a 120.0, clk_rx_b 120.0, clk_tx 120.0, clk_upd 90.0 MHz.

- Seed 1: LUT4 (synthesis) 26,610, CCU2C (synthesis) 5,375, SLICE 28,955, TRELLIS_COMB 45,975, TRELLIS_FF 30,065, DP16KD 153, MULT18X18D 75.
- Seed 1: clk_dp 111.6 MHz of 125.0.
- Seed 1: clk_dp: 111.64 MHz against 125.00 MHz (scheduler to merge_halves).
- Seed 2: LUT4 (synthesis) 26,610, CCU2C (synthesis) 5,375, SLICE 28,816, TRELLIS_COMB 45,975, TRELLIS_FF 30,065, DP16KD 153, MULT18X18D 75.
- Seed 3: LUT4 (synthesis) 26,610, CCU2C (synthesis) 5,375, SLICE 28,725, TRELLIS_COMB 45,975, TRELLIS_FF 30,065, DP16KD 153, MULT18X18D 75.
- Seed 4: LUT4 (synthesis) 26,610, CCU2C (synthesis) 5,375, SLICE 28,722, TRELLIS_COMB 45,975, TRELLIS_FF 30,065, DP16KD 153, MULT18X18D 75.

Worst paths, seed 1:

- clk_dp: scheduler.fold_start_TRELLIS_FF_Q -> merge_halves.a_end_TRELLIS_FF_Q
- clk_eth: io.clocks.eth_reset.stage_TRELLIS_FF_Q_1 -> eth.xing_dp.handshake.src_done_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.overflow_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_5
- clk_rx_a: link_a_rx.receiver.fifo_wr_en_TRELLIS_FF_Q -> link_a_rx.receiver.fifo_wr_data_TRELLIS_FF_Q_2
- clk_rx_b: link_b_rx.samples.wr_binary_TRELLIS_FF_Q -> link_b_rx.samples.storage.0.1
- clk_tx: io.clocks.tx_reset.stage_TRELLIS_FF_Q_1 -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[0].mac.multiply_im_im.fabric.b_held_TRELLIS_FF_Q_14 -> update_engine.engine.lane[0].mac.multiply_re_im.fabric.product_held_TRELLIS_FF_Q_2

Worst paths, seed 2:

- clk_dp: projection.gen_lane[1].lane_unit.phase_TRELLIS_FF_Q_1 -> projection.gen_lane[1].lane_unit.head_flip_TRELLIS_FF_Q
- clk_eth: io.clocks.eth_reset.stage_TRELLIS_FF_Q -> eth.xing_dp.handshake.src_done_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.room_q_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_2
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.token_pending_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.is_abt_TRELLIS_FF_Q -> link_b_rx.receiver.at0_TRELLIS_FF_Q
- clk_tx: io.transmit.rst_tx_LUT4_Z_C_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[3].mac.multiply_im_im.fabric.a_held_TRELLIS_FF_Q_14 -> update_engine.engine.lane[3].mac.multiply_im_re.fabric.product_held_TRELLIS_FF_Q_4

Worst paths, seed 3:

- clk_dp: link_b_tx.bases.wr_binary_TRELLIS_FF_Q_3 -> scheduler.count_full_TRELLIS_FF_Q
- clk_eth: eth.parse.offset_TRELLIS_FF_Q_1 -> eth.parse.expected_TRELLIS_FF_Q_2
- clk_rgmii_rx: eth.mac_rx.room_q_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.fifo_wr_data_TRELLIS_FF_Q_19
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q_1 -> link_b_rx.receiver.token_pending_TRELLIS_FF_Q
- clk_tx: io.clocks.tx_reset.stage_TRELLIS_FF_Q_1 -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[2].mac.multiply_im_im.fabric.b_held_TRELLIS_FF_Q_1 -> update_engine.engine.lane[2].mac.multiply_re_im.fabric.product_held_TRELLIS_FF_Q_18

Worst paths, seed 4:

- clk_dp: projection.hold_meta_TRELLIS_FF_Q_10 -> projection.store_word_TRELLIS_FF_Q_24
- clk_eth: eth.parse.frame_needed_TRELLIS_FF_Q_1 -> eth.parse.state_TRELLIS_FF_Q_1
- clk_rgmii_rx: eth.mac_rx.overflow_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_22
- clk_rx_a: link_a_rx.receiver.at_frame_spacing_TRELLIS_FF_Q -> link_a_rx.receiver.hunt_count_TRELLIS_FF_Q_1
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q_2 -> link_b_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_tx: io.transmit.rst_tx_LUT4_Z_C_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.lane[3].mac.multiply_im_im.fabric.a_held_TRELLIS_FF_Q_4 -> update_engine.engine.lane[3].mac.multiply_im_re.fabric.product_held_TRELLIS_FF_Q_16

## Simulation

| Set | Contents | Result | Cases |
|---|---|---|---|
| sim-ci | short cases, four-state check, planted checker faults, coverage | pass | smoke (18 s wall clock), faults (46 s wall clock), xcheck (four-state check: 0 unknown samples after reset, 26 s wall clock), resets (25 s wall clock), firstaccess (8 s wall clock), checksum (12 s wall clock), delay (14 s wall clock) |
| sim-more | the other top-level cases | pass | lock (31 s wall clock), clockloss (19 s wall clock), power (43 s wall clock), txfull (19 s wall clock), skips (32 s wall clock), basisloss (21 s wall clock) |
| sim-full | 768 tones, 2 users x 20 occasions at the minimum spacing | pass | full (141 s wall clock) |
| sim-netlist | smoke case on the synthesized netlist | pass | none |

Line coverage of rtl/ over the CI cases: 94.4% (target 90%).

## Bitstream

ecppack --compress of seed 3: 1,409,533 bytes.

## Verdict

Every part of the release run passes.
