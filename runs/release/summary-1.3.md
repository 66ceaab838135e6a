# Release run of fcc78c244226777ce46d2a4333477b36f2ae2ad5

Wall time 2 h 16 min. Seeds 1, 2, 3, 4, committed seed 3.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Verilator 5.046 2026-02-28 rev conda-forge build 0; Icarus Verilog version 13.0 (stable) (v13_0)

## Place and route

| Seed | Result | Minutes | clk_dp | clk_eth | clk_rgmii_rx | clk_rx_a | clk_rx_b | clk_tx | clk_upd | Worst hold ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | pass | 65 | 148.9 | 148.3 | 206.8 | 174.6 | 158.5 | 143.5 | 126.0 | 0.358 | 96 |
| 2 | pass | 80 | 138.9 | 141.4 | 196.1 | 162.2 | 158.7 | 147.8 | 140.5 | 0.263 | 96 |
| 3 | pass | 68 | 144.1 | 142.4 | 200.2 | 176.8 | 151.0 | 151.2 | 124.3 | 0.263 | 96 |
| 4 | pass | 69 | 135.5 | 142.1 | 195.1 | 172.9 | 162.8 | 153.2 | 116.4 | 0.359 | 96 |

Targets: clk_dp 125.0, clk_eth 125.0, clk_rgmii_rx 125.0, clk_rx_a 120.0, clk_rx_b 120.0, clk_tx 120.0, clk_upd 90.0 MHz.

- Seed 1: LUT4 (synthesis) 28,856, CCU2C (synthesis) 5,608, SLICE 30,629, TRELLIS_COMB 48,955, TRELLIS_FF 32,138, DP16KD 155, MULT18X18D 78.
- Seed 2: LUT4 (synthesis) 28,856, CCU2C (synthesis) 5,608, SLICE 30,556, TRELLIS_COMB 48,955, TRELLIS_FF 32,138, DP16KD 155, MULT18X18D 78.
- Seed 3: LUT4 (synthesis) 28,856, CCU2C (synthesis) 5,608, SLICE 30,573, TRELLIS_COMB 48,955, TRELLIS_FF 32,138, DP16KD 155, MULT18X18D 78.
- Seed 4: LUT4 (synthesis) 28,856, CCU2C (synthesis) 5,608, SLICE 30,575, TRELLIS_COMB 48,955, TRELLIS_FF 32,138, DP16KD 155, MULT18X18D 78.

Worst paths, seed 1:

- clk_dp: projection.proj_ready_TRELLIS_FF_Q -> merge_halves.queue_b_read_TRELLIS_FF_Q
- clk_eth: eth.host.reg_addr_TRELLIS_FF_Q_13 -> eth.master.ans_rdata_TRELLIS_FF_Q_6
- clk_rgmii_rx: eth.mac_rx.pack_count_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q
- clk_rx_a: link_a_rx.receiver.word_TRELLIS_FF_Q_10 -> link_a_rx.receiver.crc_TRELLIS_FF_Q_4
- clk_rx_b: eth.xing_rx_b.handshake.dst_valid_TRELLIS_FF_Q -> link_b_rx.receiver.below_data_TRELLIS_FF_Q_3
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.in_handshake.dst_valid_TRELLIS_FF_Q -> update_engine.engine.iteration_TRELLIS_FF_Q_3

Worst paths, seed 2:

- clk_dp: projection.proj_ready_TRELLIS_FF_Q -> merge_halves.queue_a_read_TRELLIS_FF_Q
- clk_eth: flash_miso$tr_io$IOL -> flash.in_progress_TRELLIS_FF_Q
- clk_rgmii_rx: eth.mac_rx.length_TRELLIS_FF_Q_9 -> eth.mac_rx.end_good_TRELLIS_FF_Q
- clk_rx_a: link_a_rx.receiver.block_TRELLIS_FF_Q_2 -> link_a_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.state_TRELLIS_FF_Q -> link_b_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.state_TRELLIS_FF_Q_1 -> update_engine.engine.iteration_TRELLIS_FF_Q_4

Worst paths, seed 3:

- clk_dp: link_b_tx.samples.sync_rd_gray.sync_TRELLIS_FF_Q_9 -> link_b_tx.samples.rd_binary_at_wr_TRELLIS_FF_Q_1
- clk_eth: eth.host.reg_addr_TRELLIS_FF_Q_16 -> eth.master.ans_rdata_TRELLIS_FF_Q_6
- clk_rgmii_rx: eth.mac_rx.overflow_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_7
- clk_rx_a: eth.xing_rx_a.handshake.dst_valid_TRELLIS_FF_Q -> link_a_rx.receiver.scan.read_address_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.hunt_frame_TRELLIS_FF_Q -> link_b_rx.receiver.accepted_TRELLIS_FF_Q
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.state_TRELLIS_FF_Q_1 -> update_engine.engine.iteration_TRELLIS_FF_Q_6

Worst paths, seed 4:

- clk_dp: covariance.cov_ready_TRELLIS_FF_Q -> merge_halves.a_sample_TRELLIS_FF_Q
- clk_eth: eth.host.reg_addr_TRELLIS_FF_Q_13 -> eth.master.ans_status_TRELLIS_FF_Q_1
- clk_rgmii_rx: eth.mac_rx.end_pending_TRELLIS_FF_Q -> eth.mac_rx.fifo_data_TRELLIS_FF_Q_16
- clk_rx_a: link_a_rx.receiver.is_t3_TRELLIS_FF_Q -> link_a_rx.receiver.token_abort_TRELLIS_FF_Q
- clk_rx_b: link_b_rx.receiver.scan.map_read_TRELLIS_FF_Q_3 -> link_b_rx.receiver.scan.chosen_start_TRELLIS_FF_Q_6
- clk_tx: io.clocks.rst_tx_TRELLIS_FF_Q -> tx_b_data[3]$tr_io$IOL
- clk_upd: update_engine.request_pending_TRELLIS_FF_Q -> update_engine.engine.iteration_TRELLIS_FF_Q_7

## Simulation

| Set | Contents | Result | Cases |
|---|---|---|---|
| sim-ci | short cases, four-state check, planted checker faults, coverage | pass | smoke (575 s wall clock), xcheck (four-state check: 0 unknown samples after reset, 531 s wall clock), faults (1210 s wall clock), burst (310 s wall clock), delay (168 s wall clock), flash (200 s wall clock), resets (439 s wall clock), residual (891 s wall clock), crclast (219 s wall clock), firstaccess (119 s wall clock), scan (361 s wall clock), dpreset (725 s wall clock), lostfold (341 s wall clock), checksum (149 s wall clock) |
| sim-more | the other top-level cases | pass | lock (199 s wall clock), clockloss (111 s wall clock), power (382 s wall clock), txfull (101 s wall clock), skips (180 s wall clock), basisloss (125 s wall clock), fullrange (120 s wall clock) |
| sim-full | 768 tones, 2 users x 20 occasions at the minimum spacing | pass | full (1129 s wall clock) |
| sim-netlist | smoke case on the synthesized netlist | pass | none |

Line coverage of rtl/ over the CI cases: 95.9% (target 90%).

## Bitstream

ecppack --compress of seed 3: 1,454,984 bytes.

## Flash image

The release bitstream is both the primary and the golden image. The host update script wrote the primary into the flash port model.

- primary <clone>/build/release/wrasse.bit: 1,454,984 bytes at 0x000000, 5,684 pages, 23 blocks, compressed, 155 block RAMs, control register 0 0x40000000, multi-boot clear, next boot address 0x0
- golden <clone>/build/release/wrasse.bit: 1,454,984 bytes at 0x400000, 5,684 pages, 23 blocks, compressed, 155 block RAMs, control register 0 0x40000000, multi-boot clear, next boot address 0x0
- jump page at 0xffff00 equals ecpmulti's for golden address 0x400000
- flash image <clone>/build/release/flash/flash.bin: 16,777,216 bytes for a 128 Mbit layout, primary bytes in <clone>/build/release/flash/primary.bin
- flash image check passes
- erased 23 blocks and 0 sectors in 0.0 s
- programmed 5,684 pages in 2.4 s
- verified 5,684 pages, every byte equal, in 1.4 s
- update done in 3.9 s: 51,666 requests, 0 retries
- primary region of the model equals the flash image

## Verdict

Every part of the release run passes.
