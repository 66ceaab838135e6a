// Top level of the wrasse-srs sounding-reference channel estimator.
`timescale 1ns / 1ps
`default_nettype none

module wrasse_top #(
    parameter TONES            = 768,
    parameter MIN_SPACING      = 29990,
    parameter TX_START_ENTRIES = 128,
    parameter PHY_RESET_CYCLES = 2097152,
    parameter RX_A_DELAY_TAPS  = 21,
    parameter RX_B_DELAY_TAPS  = 21,
    parameter FLASH_CAPACITY_LOG2 = 24,
    parameter FLASH_TICK_LOG2     = 16
) (
    input  wire       ref_clk,
    input  wire       frame_sync,
    input  wire       rx_a_clk,
    input  wire [3:0] rx_a_data,
    input  wire       rx_b_clk,
    input  wire [3:0] rx_b_data,
    output wire       tx_a_clk,
    output wire [3:0] tx_a_data,
    output wire       tx_b_clk,
    output wire [3:0] tx_b_data,
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    output wire       mdc,
    inout  wire       mdio,
    output wire       phy_reset_n,
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso
);

    localparam BLOCKS = TONES / 16;

    // CLOCKS, RESETS AND PINS
    // The clock nets keep these names because the LPF constrains them by name.
    wire clk_dp, clk_eth, clk_upd, clk_tx, clk_rx_a, clk_rx_b, clk_rgmii_rx;
    // rst_tx also clears the serializers asynchronously (lvds_tx_phy).
    /* verilator lint_off SYNCASYNCNET */
    wire rst_dp_root, rst_eth, rst_upd_root, rst_tx, rst_rx_a, rst_rx_b, rst_rgmii_rx;
    /* verilator lint_on SYNCASYNCNET */
    wire [4:0] soft_reset;
    wire [4:0] domain_in_reset;
    wire [4:0] domain_request;
    wire pll_a_lock, pll_b_lock;
    wire frame_sync_dp;

    wire       eth_mdc, eth_mdio_o, eth_mdio_oe, eth_mdio_i, eth_phy_reset_n;
    wire [7:0] eth_tx_data, eth_rx_data;
    wire       eth_tx_en, eth_tx_er, eth_rx_dv, eth_rx_er;

    wire [15:0] rx_a_nibbles, rx_b_nibbles, tx_a_nibbles, tx_b_nibbles;
    wire [3:0]  rx_a_bitslip, rx_b_bitslip;
    wire [3:0]  rx_a_delay_loadn, rx_a_delay_move, rx_a_delay_direction;
    wire [3:0]  rx_b_delay_loadn, rx_b_delay_move, rx_b_delay_direction;

    wrasse_io #(
        .RX_A_DELAY_TAPS(RX_A_DELAY_TAPS),
        .RX_B_DELAY_TAPS(RX_B_DELAY_TAPS)
    ) io (
        .ref_clk(ref_clk), .frame_sync(frame_sync),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data),
        .rx_b_clk(rx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .clk_dp(clk_dp), .clk_eth(clk_eth), .clk_upd(clk_upd), .clk_tx(clk_tx),
        .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b), .clk_rgmii_rx(clk_rgmii_rx),
        .rst_dp(rst_dp_root), .rst_eth(rst_eth), .rst_upd(rst_upd_root), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(rst_rgmii_rx),
        .soft_reset(soft_reset), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .domain_in_reset(domain_in_reset), .domain_request(domain_request),
        .eth_mdc(eth_mdc), .eth_mdio_o(eth_mdio_o), .eth_mdio_oe(eth_mdio_oe),
        .eth_mdio_i(eth_mdio_i), .eth_phy_reset_n(eth_phy_reset_n),
        .eth_tx_data(eth_tx_data), .eth_tx_en(eth_tx_en), .eth_tx_er(eth_tx_er),
        .eth_rx_data(eth_rx_data), .eth_rx_dv(eth_rx_dv), .eth_rx_er(eth_rx_er),
        .frame_sync_dp(frame_sync_dp),
        .rx_a_nibbles(rx_a_nibbles), .rx_a_bitslip(rx_a_bitslip),
        .rx_a_delay_loadn(rx_a_delay_loadn), .rx_a_delay_move(rx_a_delay_move),
        .rx_a_delay_direction(rx_a_delay_direction),
        .rx_b_nibbles(rx_b_nibbles), .rx_b_bitslip(rx_b_bitslip),
        .rx_b_delay_loadn(rx_b_delay_loadn), .rx_b_delay_move(rx_b_delay_move),
        .rx_b_delay_direction(rx_b_delay_direction),
        .tx_a_nibbles(tx_a_nibbles), .tx_b_nibbles(tx_b_nibbles)
    );

    // REGISTER BUSES
    wire        dp_bus_valid, dp_bus_write, dp_bus_ready;
    wire [19:0] dp_bus_addr;
    wire [31:0] dp_bus_wdata, dp_bus_rdata;
    wire [1:0]  dp_bus_status;
    wire        upd_bus_valid, upd_bus_write, upd_bus_ready;
    wire [19:0] upd_bus_addr;
    wire [31:0] upd_bus_wdata, upd_bus_rdata;
    wire [1:0]  upd_bus_status;
    wire        rx_a_bus_valid, rx_a_bus_write, rx_a_bus_ready;
    wire [19:0] rx_a_bus_addr;
    wire [31:0] rx_a_bus_wdata, rx_a_bus_rdata;
    wire [1:0]  rx_a_bus_status;
    wire        rx_b_bus_valid, rx_b_bus_write, rx_b_bus_ready;
    wire [19:0] rx_b_bus_addr;
    wire [31:0] rx_b_bus_wdata, rx_b_bus_rdata;
    wire [1:0]  rx_b_bus_status;
    wire        tx_bus_valid, tx_bus_write, tx_bus_ready;
    wire [19:0] tx_bus_addr;
    wire [31:0] tx_bus_wdata, tx_bus_rdata;
    wire [1:0]  tx_bus_status;

    // RESET DISTRIBUTION
    // Every clk_dp and clk_upd unit takes its own registered copy of its
    // domain reset, each two cycles behind the root, so no reset net crosses
    // the die and every unit of a domain leaves reset in the same cycle. The
    // covariance takes a copy one cycle behind the root and adds its own
    // stage for its control and per lane. The register bus copy keeps the
    // plain name.
    wire rst_dp, rst_dp_link_a, rst_dp_link_b, rst_dp_merge, rst_dp_sequence,
         rst_dp_scheduler, rst_dp_covariance, rst_dp_update, rst_dp_projection,
         rst_dp_tx_a, rst_dp_tx_b;
    wire rst_upd, rst_upd_engine;

    reset_tree #(.COPIES(10)) dp_resets (
        .clk(clk_dp), .rst_in(rst_dp_root),
        .rst_out({rst_dp_tx_b, rst_dp_tx_a, rst_dp_projection, rst_dp_update, rst_dp_scheduler,
                  rst_dp_sequence, rst_dp_merge, rst_dp_link_b, rst_dp_link_a, rst_dp}));

    reset_tree #(.COPIES(1), .DEPTH(1)) dp_covariance_reset (
        .clk(clk_dp), .rst_in(rst_dp_root), .rst_out(rst_dp_covariance));

    // The transmit units sit at the left edge, far from clock_reset and the
    // register bus, so each takes a copy of rst_tx set without a clock like
    // the root, a cycle behind it.
    wire rst_tx_a, rst_tx_b, rst_tx_bus;

    reset_tree #(.COPIES(3), .DEPTH(1), .ASYNC_ASSERT(1)) tx_resets (
        .clk(clk_tx), .rst_in(rst_tx), .rst_out({rst_tx_bus, rst_tx_b, rst_tx_a}));

    reset_tree #(.COPIES(2)) upd_resets (
        .clk(clk_upd), .rst_in(rst_upd_root), .rst_out({rst_upd_engine, rst_upd}));

    // FLASH
    // The flash clock has no port, because the flash port drives the MCLK
    // ball through USRMCLK.
    wire        flash_bus_valid, flash_bus_write, flash_bus_ready;
    wire [19:0] flash_bus_addr;
    wire [31:0] flash_bus_wdata, flash_bus_rdata;
    wire [1:0]  flash_bus_status;

    flash_port #(
        .CAPACITY_LOG2(FLASH_CAPACITY_LOG2), .TICK_LOG2(FLASH_TICK_LOG2)
    ) flash (
        .clk(clk_eth), .rst(rst_eth),
        .bus_valid(flash_bus_valid), .bus_write(flash_bus_write), .bus_addr(flash_bus_addr),
        .bus_wdata(flash_bus_wdata), .bus_ready(flash_bus_ready), .bus_rdata(flash_bus_rdata),
        .bus_status(flash_bus_status),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
    );

    // ETHERNET PORT
    wire       rx_a_lock, rx_b_lock;
    wire [3:0] locks_raw;
    wire [1:0] resets_eth;
    wire [3:0] locks_eth;

    cdc_sync #(.WIDTH(4)) sync_locks (
        .clk(clk_eth), .d({rx_b_lock, rx_a_lock, pll_b_lock, pll_a_lock}), .q(locks_raw));
    cdc_sync #(.WIDTH(2)) sync_resets (
        .clk(clk_eth), .d(domain_in_reset[3:2]), .q(resets_eth));

    // A receiver whose clock has stopped cannot clear its own lock flop, so its
    // lock is masked while its domain counts as in reset.
    assign locks_eth = {locks_raw[3] & ~resets_eth[1], locks_raw[2] & ~resets_eth[0],
                        locks_raw[1:0]};

    eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) eth (
        .clk_rgmii_rx(clk_rgmii_rx), .rst_rgmii_rx(rst_rgmii_rx),
        .rx_data(eth_rx_data), .rx_dv(eth_rx_dv), .rx_er(eth_rx_er),
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(eth_tx_er),
        .mdc(eth_mdc), .mdio_o(eth_mdio_o), .mdio_oe(eth_mdio_oe), .mdio_i(eth_mdio_i),
        .phy_reset_n(eth_phy_reset_n), .soft_reset(soft_reset),
        .pll_a_lock(locks_eth[0]), .pll_b_lock(locks_eth[1]),
        .link_a_lock(locks_eth[2]), .link_b_lock(locks_eth[3]),
        .domain_in_reset(domain_in_reset), .domain_request(domain_request),
        .flash_bus_valid(flash_bus_valid), .flash_bus_write(flash_bus_write),
        .flash_bus_addr(flash_bus_addr), .flash_bus_wdata(flash_bus_wdata),
        .flash_bus_ready(flash_bus_ready), .flash_bus_rdata(flash_bus_rdata),
        .flash_bus_status(flash_bus_status),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .dp_bus_valid(dp_bus_valid), .dp_bus_write(dp_bus_write), .dp_bus_addr(dp_bus_addr),
        .dp_bus_wdata(dp_bus_wdata), .dp_bus_ready(dp_bus_ready), .dp_bus_rdata(dp_bus_rdata),
        .dp_bus_status(dp_bus_status),
        .clk_upd(clk_upd), .rst_upd(rst_upd),
        .upd_bus_valid(upd_bus_valid), .upd_bus_write(upd_bus_write),
        .upd_bus_addr(upd_bus_addr), .upd_bus_wdata(upd_bus_wdata),
        .upd_bus_ready(upd_bus_ready), .upd_bus_rdata(upd_bus_rdata),
        .upd_bus_status(upd_bus_status),
        .clk_rx_a(clk_rx_a), .rst_rx_a(rst_rx_a),
        .rx_a_bus_valid(rx_a_bus_valid), .rx_a_bus_write(rx_a_bus_write),
        .rx_a_bus_addr(rx_a_bus_addr), .rx_a_bus_wdata(rx_a_bus_wdata),
        .rx_a_bus_ready(rx_a_bus_ready), .rx_a_bus_rdata(rx_a_bus_rdata),
        .rx_a_bus_status(rx_a_bus_status),
        .clk_rx_b(clk_rx_b), .rst_rx_b(rst_rx_b),
        .rx_b_bus_valid(rx_b_bus_valid), .rx_b_bus_write(rx_b_bus_write),
        .rx_b_bus_addr(rx_b_bus_addr), .rx_b_bus_wdata(rx_b_bus_wdata),
        .rx_b_bus_ready(rx_b_bus_ready), .rx_b_bus_rdata(rx_b_bus_rdata),
        .rx_b_bus_status(rx_b_bus_status),
        .clk_tx(clk_tx), .rst_tx(rst_tx_bus),
        .tx_bus_valid(tx_bus_valid), .tx_bus_write(tx_bus_write), .tx_bus_addr(tx_bus_addr),
        .tx_bus_wdata(tx_bus_wdata), .tx_bus_ready(tx_bus_ready), .tx_bus_rdata(tx_bus_rdata),
        .tx_bus_status(tx_bus_status)
    );

    // LINK RECEIVE
    wire [35:0] rxa_data, rxb_data;
    wire        rxa_empty, rxb_empty, rxa_hold, rxb_hold, rxa_rd, rxb_rd;
    // Levels are read by the testbench for high-water marks.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] rxa_level, rxb_level;
    /* verilator lint_on UNUSEDSIGNAL */

    link_rx_fifo #(
        .BLOCKS(BLOCKS), .MIN_SPACING(MIN_SPACING), .DELAY_TAPS(RX_A_DELAY_TAPS)
    ) link_a_rx (
        .clk_rx(clk_rx_a), .rst_rx(rst_rx_a), .rx_nibbles(rx_a_nibbles),
        .phy_bitslip(rx_a_bitslip), .phy_delay_loadn(rx_a_delay_loadn),
        .phy_delay_move(rx_a_delay_move), .phy_delay_direction(rx_a_delay_direction),
        .rx_lock(rx_a_lock),
        .bus_valid(rx_a_bus_valid), .bus_write(rx_a_bus_write), .bus_addr(rx_a_bus_addr),
        .bus_wdata(rx_a_bus_wdata), .bus_ready(rx_a_bus_ready), .bus_rdata(rx_a_bus_rdata),
        .bus_status(rx_a_bus_status),
        .clk_dp(clk_dp), .rst_dp(rst_dp_link_a), .fifo_rd(rxa_rd), .fifo_data(rxa_data),
        .fifo_empty(rxa_empty), .fifo_level(rxa_level), .fifo_hold(rxa_hold)
    );

    link_rx_fifo #(
        .BLOCKS(BLOCKS), .MIN_SPACING(MIN_SPACING), .DELAY_TAPS(RX_B_DELAY_TAPS)
    ) link_b_rx (
        .clk_rx(clk_rx_b), .rst_rx(rst_rx_b), .rx_nibbles(rx_b_nibbles),
        .phy_bitslip(rx_b_bitslip), .phy_delay_loadn(rx_b_delay_loadn),
        .phy_delay_move(rx_b_delay_move), .phy_delay_direction(rx_b_delay_direction),
        .rx_lock(rx_b_lock),
        .bus_valid(rx_b_bus_valid), .bus_write(rx_b_bus_write), .bus_addr(rx_b_bus_addr),
        .bus_wdata(rx_b_bus_wdata), .bus_ready(rx_b_bus_ready), .bus_rdata(rx_b_bus_rdata),
        .bus_status(rx_b_bus_status),
        .clk_dp(clk_dp), .rst_dp(rst_dp_link_b), .fifo_rd(rxb_rd), .fifo_data(rxb_data),
        .fifo_empty(rxb_empty), .fifo_level(rxb_level), .fifo_hold(rxb_hold)
    );

    // CLK_DP REGISTERS
    wire        stream_enable;
    wire [16:0] lambda;
    wire [15:0] merge_timeout;
    wire [5:0]  config_user;
    wire [15:0] config_data;

    wire        table_access, table_write, table_ack;
    wire [3:0]  table_sequence;
    wire [9:0]  table_tone;
    wire [31:0] table_wdata, table_rdata;
    wire        user_access, user_write, user_reinit, user_ack;
    wire        user_energy;                // residual words, 0x102000
    wire [5:0]  user_id;
    wire [2:0]  user_field;
    wire [31:0] user_rdata;
    wire        basis_rd_req, basis_rd_ack;
    wire [12:0] basis_rd_addr;
    wire [31:0] basis_rd_data;

    wire count_failed, count_unpaired, count_stalled, count_disabled, count_cut;
    wire count_started, count_skipped, count_committed, count_queued, count_full;
    wire count_early, count_frame_sync;

    // MERGE
    wire        cov_ready, proj_ready, sched_ready;
    wire        merge_start, merge_valid, merge_end, merge_abort;
    wire [5:0]  merge_user;
    wire [15:0] merge_symbol;
    wire [3:0]  merge_sequence, merge_antenna;
    wire [7:0]  merge_warmup;
    wire [9:0]  merge_tone;
    wire [15:0] merge_a_re, merge_a_im, merge_b_re, merge_b_im;

    merge merge_halves (
        .clk_dp(clk_dp), .rst_dp(rst_dp_merge),
        .rxa_data(rxa_data), .rxa_empty(rxa_empty), .rxa_hold(rxa_hold), .rxa_rd(rxa_rd),
        .rxb_data(rxb_data), .rxb_empty(rxb_empty), .rxb_hold(rxb_hold), .rxb_rd(rxb_rd),
        .cov_ready(cov_ready), .proj_ready(proj_ready), .sched_ready(sched_ready),
        .stream_enable(stream_enable), .merge_timeout(merge_timeout),
        .config_user(config_user), .config_data(config_data),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_warmup(merge_warmup),
        .merge_valid(merge_valid), .merge_tone(merge_tone), .merge_antenna(merge_antenna),
        .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .count_failed(count_failed), .count_unpaired(count_unpaired),
        .count_stalled(count_stalled), .count_disabled(count_disabled)
    );

    // SEQUENCE REMOVAL AND AVERAGING
    wire        ls_valid, avg_valid, avg_last;
    wire [9:0]  ls_tone;
    wire [3:0]  ls_antenna, avg_antenna;
    wire [15:0] ls_a_re, ls_a_im, ls_b_re, ls_b_im;
    wire [7:0]  avg_group;
    wire [16:0] avg_a_re, avg_a_im, avg_b_re, avg_b_im;
    wire        sym_start, sym_end, sym_abort;
    wire [5:0]  sym_user;
    wire [15:0] sym_symbol;

    seq_remove #(.TONES(TONES)) sequence_removal (
        .clk_dp(clk_dp), .rst_dp(rst_dp_sequence),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_valid(merge_valid), .merge_tone(merge_tone),
        .merge_antenna(merge_antenna), .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .table_access(table_access), .table_write(table_write),
        .table_sequence(table_sequence), .table_tone(table_tone), .table_wdata(table_wdata),
        .table_ack(table_ack), .table_rdata(table_rdata),
        .ls_valid(ls_valid), .ls_tone(ls_tone), .ls_antenna(ls_antenna),
        .ls_a_re(ls_a_re), .ls_a_im(ls_a_im), .ls_b_re(ls_b_re), .ls_b_im(ls_b_im),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_a_re), .avg_a_im(avg_a_im), .avg_b_re(avg_b_re), .avg_b_im(avg_b_im),
        .avg_last(avg_last),
        .sym_start(sym_start), .sym_user(sym_user), .sym_symbol(sym_symbol),
        .sym_end(sym_end), .sym_abort(sym_abort)
    );

    // SCHEDULER
    wire [5:0]  proj_user;
    wire        proj_initial, proj_bypass;
    wire [15:0] proj_h2;
    wire        fold_start, fold_start_next, fold_valid, fold_done;
    wire        energy_valid;
    wire [5:0]  energy_user;
    wire [47:0] energy_total, energy_residual;
    wire [5:0]  fold_user, fold_exponent, fold_new_exponent;
    wire [16:0] fold_lambda, fold_max_r, fold_new_max_r;
    wire        copy_start, copy_valid, copy_done;
    wire [5:0]  copy_user;
    wire [9:0]  copy_addr;
    wire [35:0] copy_data;
    wire        bcopy_start, bcopy_initial, bcopy_valid, bcopy_done;
    wire [5:0]  bcopy_user;
    wire [9:0]  bcopy_addr;
    wire [35:0] bcopy_data;
    wire        upd_in_we, upd_in_commit, upd_busy, upd_result_ready, upd_result_release;
    wire [9:0]  upd_in_addr;
    wire [35:0] upd_in_data;
    wire [7:0]  upd_out_addr;
    wire [35:0] upd_out_data;
    wire        commit_start, commit_queue, commit_done;
    wire [5:0]  commit_user;
    wire [15:0] commit_h1, commit_h2;
    wire [9:0]  bqa_level, bqb_level;

    sched scheduler (
        .clk_dp(clk_dp), .rst_dp(rst_dp_scheduler), .frame_sync(frame_sync_dp),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_warmup(merge_warmup), .merge_end(merge_end), .merge_abort(merge_abort),
        .sym_end(sym_end), .sched_ready(sched_ready),
        .proj_user(proj_user), .proj_initial(proj_initial), .proj_bypass(proj_bypass),
        .proj_h2(proj_h2),
        .fold_start(fold_start), .fold_start_next(fold_start_next),
        .fold_user(fold_user), .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .energy_valid(energy_valid), .energy_user(energy_user),
        .energy_total(energy_total), .energy_residual(energy_residual),
        .copy_start(copy_start), .copy_user(copy_user), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done),
        .bcopy_start(bcopy_start), .bcopy_user(bcopy_user), .bcopy_initial(bcopy_initial),
        .bcopy_valid(bcopy_valid), .bcopy_addr(bcopy_addr), .bcopy_data(bcopy_data),
        .bcopy_done(bcopy_done),
        .upd_in_we(upd_in_we), .upd_in_addr(upd_in_addr), .upd_in_data(upd_in_data),
        .upd_in_commit(upd_in_commit), .upd_busy(upd_busy),
        .upd_result_ready(upd_result_ready), .upd_result_release(upd_result_release),
        .commit_start(commit_start), .commit_user(commit_user), .commit_queue(commit_queue),
        .commit_h1(commit_h1), .commit_h2(commit_h2), .commit_done(commit_done),
        .bqa_level({1'b0, bqa_level}), .bqb_level({1'b0, bqb_level}),
        .lambda(lambda), .user_access(user_access), .user_write(user_write),
        .user_id(user_id), .user_field(user_field), .user_reinit(user_reinit),
        .user_energy(user_energy), .user_ack(user_ack), .user_rdata(user_rdata),
        .count_started(count_started), .count_skipped(count_skipped),
        .count_committed(count_committed), .count_queued(count_queued),
        .count_full(count_full), .count_early(count_early),
        .count_frame_sync(count_frame_sync)
    );

    dp_regs #(.TONES(TONES), .LAMBDA_RESET(17'd98304)) registers (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .bus_valid(dp_bus_valid), .bus_write(dp_bus_write), .bus_addr(dp_bus_addr),
        .bus_wdata(dp_bus_wdata), .bus_ready(dp_bus_ready), .bus_rdata(dp_bus_rdata),
        .bus_status(dp_bus_status),
        .stream_enable(stream_enable), .lambda(lambda), .merge_timeout(merge_timeout),
        .config_user(config_user), .config_data(config_data),
        .count_accepted(merge_end), .count_failed(count_failed),
        .count_unpaired(count_unpaired), .count_stalled(count_stalled),
        .count_started(count_started), .count_skipped(count_skipped),
        .count_committed(count_committed), .count_queued(count_queued),
        .count_full(count_full), .count_early(count_early),
        .count_frame_sync(count_frame_sync), .count_disabled(count_disabled),
        .count_cut(count_cut),
        .table_access(table_access), .table_write(table_write),
        .table_sequence(table_sequence), .table_tone(table_tone), .table_wdata(table_wdata),
        .table_ack(table_ack), .table_rdata(table_rdata),
        .user_access(user_access), .user_write(user_write), .user_id(user_id),
        .user_field(user_field), .user_reinit(user_reinit), .user_energy(user_energy),
        .user_ack(user_ack),
        .user_rdata(user_rdata),
        .basis_rd_req(basis_rd_req), .basis_rd_addr(basis_rd_addr),
        .basis_rd_ack(basis_rd_ack), .basis_rd_data(basis_rd_data)
    );

    // COVARIANCE
    cov_top covariance (
        .clk_dp(clk_dp), .rst_dp(rst_dp_covariance),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_a_re), .avg_a_im(avg_a_im), .avg_b_re(avg_b_re), .avg_b_im(avg_b_im),
        .avg_last(avg_last),
        .sym_start(sym_start), .sym_end(sym_end), .sym_abort(sym_abort),
        .cov_ready(cov_ready),
        .fold_start(fold_start), .fold_start_next(fold_start_next),
        .fold_user(fold_user), .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .copy_start(copy_start), .copy_user(copy_user), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done)
    );

    // UPDATE ENGINE
    upd_top update_engine (
        .clk_dp(clk_dp), .rst_dp(rst_dp_update),
        .upd_in_we(upd_in_we), .upd_in_addr(upd_in_addr), .upd_in_data(upd_in_data),
        .upd_in_commit(upd_in_commit), .upd_busy(upd_busy),
        .upd_result_ready(upd_result_ready), .upd_out_addr(upd_out_addr),
        .upd_out_data(upd_out_data), .upd_result_release(upd_result_release),
        .clk_upd(clk_upd), .rst_upd(rst_upd_engine),
        .bus_valid(upd_bus_valid), .bus_write(upd_bus_write), .bus_addr(upd_bus_addr),
        .bus_wdata(upd_bus_wdata), .bus_ready(upd_bus_ready), .bus_rdata(upd_bus_rdata),
        .bus_status(upd_bus_status)
    );

    // PROJECTION
    wire        txa_we, txb_we, bqa_we, bqb_we;
    wire [35:0] txa_data, txb_data, bqa_data, bqb_data;
    wire [10:0] txa_level, txb_level;
    wire        txa_full, txb_full;
    wire        txa_hold, txb_hold;
    // Full already includes hold, and the scheduler checks basis queue room
    // by level before it queues a frame. Both links cut the same symbols, so
    // link A alone counts them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        bqa_full, bqb_full;
    wire        bqa_hold, bqb_hold;
    wire        txb_cut;
    /* verilator lint_on UNUSEDSIGNAL */

    proj_top #(.TONES(TONES)) projection (
        .clk_dp(clk_dp), .rst_dp(rst_dp_projection),
        .ls_valid(ls_valid), .ls_tone(ls_tone), .ls_antenna(ls_antenna),
        .ls_a_re(ls_a_re), .ls_a_im(ls_a_im), .ls_b_re(ls_b_re), .ls_b_im(ls_b_im),
        .sym_start(sym_start), .sym_user(sym_user), .sym_symbol(sym_symbol),
        .sym_end(sym_end), .sym_abort(sym_abort),
        .proj_user(proj_user), .proj_initial(proj_initial), .proj_bypass(proj_bypass),
        .proj_h2(proj_h2), .proj_ready(proj_ready),
        .txa_we(txa_we), .txa_data(txa_data), .txa_level(txa_level), .txa_full(txa_full),
        .txb_we(txb_we), .txb_data(txb_data), .txb_level(txb_level), .txb_full(txb_full),
        .commit_start(commit_start), .commit_user(commit_user), .commit_queue(commit_queue),
        .commit_h1(commit_h1), .commit_h2(commit_h2), .commit_done(commit_done),
        .upd_out_addr(upd_out_addr), .upd_out_data(upd_out_data),
        .bqa_we(bqa_we), .bqa_data(bqa_data), .bqb_we(bqb_we), .bqb_data(bqb_data),
        .bcopy_start(bcopy_start), .bcopy_user(bcopy_user), .bcopy_initial(bcopy_initial),
        .bcopy_valid(bcopy_valid), .bcopy_addr(bcopy_addr), .bcopy_data(bcopy_data),
        .bcopy_done(bcopy_done),
        .basis_rd_req(basis_rd_req), .basis_rd_addr(basis_rd_addr),
        .basis_rd_ack(basis_rd_ack), .basis_rd_data(basis_rd_data),
        .energy_valid(energy_valid), .energy_user(energy_user),
        .energy_total(energy_total), .energy_residual(energy_residual)
    );

    // LINK TRANSMIT
    // A symbol word refused by either sample FIFO is dropped on both links.
    // Both ORs take flops only, and each link registers them before its cut
    // logic, because the two transmit units sit far apart on the left edge.
    wire tx_drop  = txa_full | txb_full;
    wire tx_clear = txa_hold | txb_hold;

    wire [1:0] tx_bus_answer;
    wire [31:0] tx_a_bus_rdata, tx_b_bus_rdata;
    wire [1:0]  tx_a_bus_status, tx_b_bus_status;
    wire        tx_a_bus_ready, tx_b_bus_ready;

    link_tx_fifo #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(TX_START_ENTRIES)) link_a_tx (
        .clk_dp(clk_dp), .rst_dp(rst_dp_tx_a),
        .sample_wr_en(txa_we), .sample_wr_data(txa_data), .sample_wr_full(txa_full),
        .sample_wr_level(txa_level), .sample_wr_hold(txa_hold),
        .sample_drop(tx_drop), .sample_clear(tx_clear), .sample_cut(count_cut),
        .basis_wr_en(bqa_we), .basis_wr_data(bqa_data), .basis_wr_full(bqa_full),
        .basis_wr_level(bqa_level), .basis_wr_hold(bqa_hold),
        .clk_tx(clk_tx), .rst_tx(rst_tx_a), .tx_nibbles(tx_a_nibbles),
        .bus_valid(tx_bus_valid & ~tx_bus_addr[8]), .bus_write(tx_bus_write),
        .bus_addr(tx_bus_addr), .bus_wdata(tx_bus_wdata), .bus_ready(tx_a_bus_ready),
        .bus_rdata(tx_a_bus_rdata), .bus_status(tx_a_bus_status)
    );

    link_tx_fifo #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(TX_START_ENTRIES)) link_b_tx (
        .clk_dp(clk_dp), .rst_dp(rst_dp_tx_b),
        .sample_wr_en(txb_we), .sample_wr_data(txb_data), .sample_wr_full(txb_full),
        .sample_wr_level(txb_level), .sample_wr_hold(txb_hold),
        .sample_drop(tx_drop), .sample_clear(tx_clear), .sample_cut(txb_cut),
        .basis_wr_en(bqb_we), .basis_wr_data(bqb_data), .basis_wr_full(bqb_full),
        .basis_wr_level(bqb_level), .basis_wr_hold(bqb_hold),
        .clk_tx(clk_tx), .rst_tx(rst_tx_b), .tx_nibbles(tx_b_nibbles),
        .bus_valid(tx_bus_valid & tx_bus_addr[8]), .bus_write(tx_bus_write),
        .bus_addr({tx_bus_addr[19:9], 1'b0, tx_bus_addr[7:0]}), .bus_wdata(tx_bus_wdata),
        .bus_ready(tx_b_bus_ready), .bus_rdata(tx_b_bus_rdata), .bus_status(tx_b_bus_status)
    );

    // Link B's transmit counters sit 0x100 above link A's.
    assign tx_bus_answer = {tx_b_bus_ready, tx_a_bus_ready};
    assign tx_bus_ready  = |tx_bus_answer;
    assign tx_bus_rdata  = tx_b_bus_ready ? tx_b_bus_rdata : tx_a_bus_rdata;
    assign tx_bus_status = tx_b_bus_ready ? tx_b_bus_status : tx_a_bus_status;

endmodule

`default_nettype wire
