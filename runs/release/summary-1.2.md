# Release run of 027a93667cfa0fe63ec16c94778905978e474d39

Wall time 1 h 11 min. Seeds 1, 2, 3, 4, committed seed 3.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0; Icarus Verilog version 13.0 (stable) (v13_0)

## Place and route

| Seed | Result | Minutes | clk_dp | clk_eth | clk_rgmii_rx | clk_rx_a | clk_rx_b | clk_tx | clk_upd | Worst hold ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | pass | 28 | 140.1 | 165.1 | 185.1 | 165.2 | 183.7 | 153.0 | 131.2 | 0.263 | 96 |
| 2 | pass | 28 | 133.5 | 168.1 | 184.5 | 170.0 | 178.0 | 151.9 | 126.7 | 0.263 | 96 |
| 3 | pass | 43 | 149.4 | 155.5 | 204.2 | 168.2 | 172.3 | 142.3 | 115.2 | 0.263 | 96 |
| 4 | pass | 29 | 141.3 | 167.5 | 207.9 | 166.9 | 180.8 | 155.4 | 128.1 | 0.358 | 96 |

Targets: clk_dp 125.0, clk_eth 125.0, clk_rgmii_rx 125.0, clk_rx_a 120.0, clk_rx_b 120.0, clk_tx 120.0, clk_upd 90.0 MHz.

- Seed 1: LUT4 (synthesis) 29,160, CCU2C (synthesis) 5,571, SLICE 30,187, TRELLIS_COMB 49,161, TRELLIS_FF 29,580, DP16KD 154, MULT18X18D 78.
- Seed 2: LUT4 (synthesis) 29,160, CCU2C (synthesis) 5,571, SLICE 29,999, TRELLIS_COMB 49,161, TRELLIS_FF 29,580, DP16KD 154, MULT18X18D 78.
- Seed 3: LUT4 (synthesis) 29,160, CCU2C (synthesis) 5,571, SLICE 30,242, TRELLIS_COMB 49,161, TRELLIS_FF 29,580, DP16KD 154, MULT18X18D 78.
- Seed 4: LUT4 (synthesis) 29,160, CCU2C (synthesis) 5,571, SLICE 30,196, TRELLIS_COMB 49,161, TRELLIS_FF 29,580, DP16KD 154, MULT18X18D 78.

Worst paths, seed 1:

- clk_dp: link_a_tx.closes.wr_unit.hold_TRELLIS_FF_Q -> link_a_tx.push_held_TRELLIS_FF_Q
- clk_eth: io.clocks.eth_reset.stage_TRELLIS_FF_Q -> eth.mdio.frame_TRELLIS_FF_Q_3
- clk_rgmii_rx: eth.mac_rx.long_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_33
- clk_rx_a: eth.xing_rx_a.handshake.dst_valid_TRELLIS_FF_Q -> link_a_rx.receiver.scan.down_history_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.is_eof_TRELLIS_FF_Q -> link_b_rx.receiver.live_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.in_handshake.dst_valid_TRELLIS_FF_Q -> update_engine.engine.step_TRELLIS_FF_Q_1

Worst paths, seed 2:

- clk_dp: link_a_tx.closes.wr_unit.hold_TRELLIS_FF_Q -> link_a_tx.symbol_open_TRELLIS_FF_Q
- clk_eth: eth.master.domain_TRELLIS_FF_Q -> eth.master.busy_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.room_q_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_15
- clk_rx_a: eth.xing_rx_a.handshake.dst_valid_TRELLIS_FF_Q -> link_a_rx.receiver.scan.down_history_TRELLIS_FF_Q_12
- clk_rx_b: link_b_rx.receiver.scan.track_pair_TRELLIS_FF_Q_1 -> link_b_rx.receiver.scan.chosen_start_TRELLIS_FF_Q_3
- clk_tx: link_b_tx.transmitter.padding_TRELLIS_FF_Q -> link_b_tx.transmitter.owed_TRELLIS_FF_Q_1
- clk_upd: update_engine.request_pending_TRELLIS_FF_Q -> update_engine.engine.step_TRELLIS_FF_Q_1

Worst paths, seed 3:

- clk_dp: link_a_tx.closes.wr_unit.hold_TRELLIS_FF_Q -> link_a_tx.push_held_TRELLIS_FF_Q
- clk_eth: eth.parse.ethertype_TRELLIS_FF_Q_7 -> eth.parse.peer_ip_TRELLIS_FF_Q_8
- clk_rgmii_rx: eth.mac_rx.room_q_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_4
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q_1 -> link_a_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.is_eof_TRELLIS_FF_Q -> link_b_rx.receiver.position_TRELLIS_FF_Q_2
- clk_tx: link_b_tx.transmitter.aborted_event_TRELLIS_FF_Q -> link_b_tx.transmitter.symbols_aborted_TRELLIS_FF_Q_1
- clk_upd: update_engine.engine.rsqrt.factor_a_TRELLIS_FF_Q_13 -> update_engine.engine.rsqrt.product_TRELLIS_FF_Q_7

Worst paths, seed 4:

- clk_dp: link_a_tx.closes.wr_unit.hold_TRELLIS_FF_Q -> link_a_tx.push_held_TRELLIS_FF_Q
- clk_eth: io.clocks.eth_reset.stage_TRELLIS_FF_Q_1 -> io.clocks.supervise[1].quiet_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.pack_count_TRELLIS_FF_Q_1 -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_5
- clk_rx_a: eth.rst_rx_a_TRELLIS_FF_Q -> link_a_rx.receiver.scan.done_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.tap_applied_TRELLIS_FF_Q_9 -> link_b_rx.receiver.bus_rdata_TRELLIS_FF_Q_8
- clk_tx: link_b_tx.transmitter.padding_TRELLIS_FF_Q -> link_b_tx.transmitter.owed_TRELLIS_FF_Q
- clk_upd: update_engine.in_handshake.dst_unit.hold_TRELLIS_FF_Q -> update_engine.engine.iteration_TRELLIS_FF_Q

## Simulation

| Set | Contents | Result | Cases |
|---|---|---|---|
| sim-ci | short cases, four-state check, planted checker faults, coverage | pass | smoke (179 s wall clock), faults (526 s wall clock), xcheck (four-state check: 0 unknown samples after reset, 109 s wall clock), residual (133 s wall clock), crclast (62 s wall clock), scan (103 s wall clock), resets (354 s wall clock), firstaccess (98 s wall clock), checksum (98 s wall clock), delay (132 s wall clock), burst (114 s wall clock), dpreset (97 s wall clock), lostfold (79 s wall clock) |
| sim-more | the other top-level cases | pass | lock (178 s wall clock), clockloss (97 s wall clock), power (206 s wall clock), txfull (158 s wall clock), skips (240 s wall clock), basisloss (146 s wall clock), fullrange (137 s wall clock) |
| sim-full | 768 tones, 2 users x 20 occasions at the minimum spacing | pass | full (889 s wall clock) |
| sim-netlist | smoke case on the synthesized netlist | pass | none |

Line coverage of rtl/ over the CI cases: 95.9% (target 90%).

## Bitstream

ecppack --compress of seed 3: 1,438,613 bytes.

## Verdict

Every part of the release run passes.
