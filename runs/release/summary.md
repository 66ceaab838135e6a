# Release run of 49ce9572511a052cbe3ddd6e82719c325e085a31

Wall time 0 h 50 min. Seeds 1, 2, 3, 4, committed seed 2.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0; Icarus Verilog version 13.0 (stable) (v13_0)

## Place and route

| Seed | Result | Minutes | clk_dp | clk_eth | clk_rgmii_rx | clk_rx_a | clk_rx_b | clk_tx | clk_upd | Worst hold ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | pass | 21 | 133.1 | 143.5 | 198.8 | 170.5 | 162.6 | 139.5 | 133.3 | 0.359 | 96 |
| 2 | pass | 17 | 137.9 | 143.7 | 175.5 | 174.6 | 166.7 | 144.9 | 128.4 | 0.263 | 96 |
| 3 | pass | 19 | 127.2 | 153.9 | 198.3 | 175.7 | 150.9 | 146.3 | 123.5 | 0.263 | 96 |
| 4 | pass | 20 | 134.8 | 147.8 | 201.2 | 156.0 | 163.5 | 138.6 | 126.1 | 0.263 | 96 |

Targets: clk_dp 125.0, clk_eth 125.0, clk_rgmii_rx 125.0, clk_rx_a 120.0, clk_rx_b 120.0, clk_tx 120.0, clk_upd 90.0 MHz.

- Seed 1: LUT4 (synthesis) 28,938, CCU2C (synthesis) 5,610, SLICE 30,715, TRELLIS_COMB 49,041, TRELLIS_FF 32,145, DP16KD 155, MULT18X18D 78.
- Seed 2: LUT4 (synthesis) 28,938, CCU2C (synthesis) 5,610, SLICE 30,706, TRELLIS_COMB 49,041, TRELLIS_FF 32,145, DP16KD 155, MULT18X18D 78.
- Seed 3: LUT4 (synthesis) 28,938, CCU2C (synthesis) 5,610, SLICE 30,605, TRELLIS_COMB 49,041, TRELLIS_FF 32,145, DP16KD 155, MULT18X18D 78.
- Seed 4: LUT4 (synthesis) 28,938, CCU2C (synthesis) 5,610, SLICE 30,804, TRELLIS_COMB 49,041, TRELLIS_FF 32,145, DP16KD 155, MULT18X18D 78.

Worst paths, seed 1:

- clk_dp: covariance.cov_ready_TRELLIS_FF_Q -> merge_halves.a_start_TRELLIS_FF_Q
- clk_eth: eth.host.reg_addr_TRELLIS_FF_Q_16 -> eth.master.ans_rdata_TRELLIS_FF_Q_28
- clk_rgmii_rx: io.clocks.rgmii_rx_reset.stage_TRELLIS_FF_Q -> eth.mac_rx.length_TRELLIS_FF_Q_9
- clk_rx_a: link_a_rx.receiver.scan.map_read_TRELLIS_FF_Q_1 -> link_a_rx.receiver.scan.chosen_start_TRELLIS_FF_Q_1
- clk_rx_b: link_b_rx.receiver.scan.map_read_TRELLIS_FF_Q_2 -> link_b_rx.receiver.scan.chosen_start_TRELLIS_FF_Q_6
- clk_tx: link_b_tx.transmitter.underrun_event_TRELLIS_FF_Q -> link_b_tx.transmitter.underruns_TRELLIS_FF_Q_1
- clk_upd: update_engine.state_TRELLIS_FF_Q_1 -> update_engine.engine.replaced_count_TRELLIS_FF_Q_3

Worst paths, seed 2:

- clk_dp: projection.proj_ready_TRELLIS_FF_Q -> merge_halves.queue_a_read_TRELLIS_FF_Q
- clk_eth: flash_miso$tr_io$IOL -> flash.in_progress_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.long_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_18
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_rx_b: eth.rst_rx_b_TRELLIS_FF_Q -> link_b_rx.receiver.scan.done_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.in_handshake.dst_valid_TRELLIS_FF_Q -> update_engine.engine.iteration_TRELLIS_FF_Q_4

Worst paths, seed 3:

- clk_dp: dp_resets.branch[5].chain.rst_out_TRELLIS_FF_Q -> merge_halves.a_start_TRELLIS_FF_Q
- clk_eth: flash_miso$tr_io$IOL -> flash.in_progress_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.long_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_22
- clk_rx_a: link_a_rx.receiver.state_TRELLIS_FF_Q -> link_a_rx.receiver.live_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q_1 -> link_b_rx.receiver.accepted_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.request_pending_TRELLIS_FF_Q -> update_engine.engine.iteration_TRELLIS_FF_Q_3

Worst paths, seed 4:

- clk_dp: projection.proj_ready_TRELLIS_FF_Q -> merge_halves.a_start_TRELLIS_FF_Q
- clk_eth: flash.mosi_hold_TRELLIS_FF_Q -> flash_mosi$tr_io$IOL
- clk_rgmii_rx: eth.mac_rx.state_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_3
- clk_rx_a: eth.xing_rx_a.handshake.dst_valid_TRELLIS_FF_Q -> link_a_rx.receiver.scan.tap_before_end_TRELLIS_FF_Q_4
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q -> link_b_rx.receiver.live_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.engine.rsqrt.factor_b_TRELLIS_FF_Q -> update_engine.engine.rsqrt.product_TRELLIS_FF_Q_13

## Simulation

| Set | Contents | Result | Cases |
|---|---|---|---|
| sim-ci | short cases, four-state check, planted checker faults, coverage | pass | smoke (144 s wall clock), xcheck (four-state check: 0 unknown samples after reset, 109 s wall clock), faults (196 s wall clock), burst (69 s wall clock), delay (51 s wall clock), flash (89 s wall clock), resets (125 s wall clock), residual (102 s wall clock), crclast (49 s wall clock), firstaccess (36 s wall clock), scan (105 s wall clock), dpreset (70 s wall clock), lostfold (72 s wall clock), checksum (36 s wall clock), powerup_0 (14 s wall clock), powerup_1 (12 s wall clock), powerup_2 (12 s wall clock) |
| sim-more | the other top-level cases | pass | lock (128 s wall clock), clockloss (65 s wall clock), power (161 s wall clock), txfull (83 s wall clock), skips (125 s wall clock), basisloss (89 s wall clock), fullrange (91 s wall clock) |
| sim-full | 768 tones, 2 users x 20 occasions at the minimum spacing | pass | full (619 s wall clock) |
| sim-netlist | smoke case on the synthesized netlist | pass | none |

Line coverage of rtl/ over the CI cases: 95.9% (target 90%).

## Bitstream

ecppack --compress of seed 2: 1,450,320 bytes.

## Flash image

The release bitstream is both the primary and the golden image. The host update script wrote the primary into the flash port model.

- primary <build>/release/wrasse.bit: 1,450,320 bytes at 0x000000, 5,666 pages, 23 blocks, compressed, 155 block RAMs, control register 0 0x40000000, multi-boot clear, next boot address 0x0
- golden <build>/release/wrasse.bit: 1,450,320 bytes at 0x400000, 5,666 pages, 23 blocks, compressed, 155 block RAMs, control register 0 0x40000000, multi-boot clear, next boot address 0x0
- jump page at 0xffff00 equals ecpmulti's for golden address 0x400000
- flash image <build>/release/flash/flash.bin: 16,777,216 bytes for a 128 Mbit layout, primary bytes in <build>/release/flash/primary.bin
- flash image check passes
- erased 22 blocks and 3 sectors in 0.0 s
- programmed 5,666 pages in 1.0 s
- verified 5,666 pages, every byte equal, in 0.7 s
- update done in 1.7 s: 51,512 requests, 0 retries
- primary region of the model equals the flash image

## Verdict

Every part of the release run passes.
