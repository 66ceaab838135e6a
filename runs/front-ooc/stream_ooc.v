// Receive FIFO read sides, merge and sequence removal joined for out-of-context timing.
`timescale 1ns / 1ps
`default_nettype none

module stream_ooc #(
    parameter TONES = 768
) (
    input  wire        clk_rx_a,
    input  wire        rst_rx_a,
    input  wire        wr_en_a,
    input  wire [35:0] wr_data_a,
    output wire [10:0] wr_level_a,
    output wire        wr_hold_a,
    input  wire        clk_rx_b,
    input  wire        rst_rx_b,
    input  wire        wr_en_b,
    input  wire [35:0] wr_data_b,
    output wire [10:0] wr_level_b,
    output wire        wr_hold_b,
    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        cov_ready,
    input  wire        proj_ready,
    input  wire        sched_ready,
    input  wire        stream_enable,
    input  wire [15:0] merge_timeout,
    output wire [5:0]  config_user,
    input  wire [15:0] config_data,
    output wire [7:0]  merge_warmup,
    output wire [3:0]  merge_events,
    input  wire        table_access,
    input  wire        table_write,
    input  wire [3:0]  table_sequence,
    input  wire [9:0]  table_tone,
    input  wire [31:0] table_wdata,
    output wire        table_ack,
    output wire [31:0] table_rdata,
    output wire        ls_valid,
    output wire [9:0]  ls_tone,
    output wire [3:0]  ls_antenna,
    output wire [63:0] ls_data,
    output wire        avg_valid,
    output wire [7:0]  avg_group,
    output wire [3:0]  avg_antenna,
    output wire [67:0] avg_data,
    output wire        avg_last,
    output wire        sym_start,
    output wire [5:0]  sym_user,
    output wire [15:0] sym_symbol,
    output wire        sym_end,
    output wire        sym_abort
);

    // RECEIVE FIFOS
    wire [35:0] rxa_data, rxb_data;
    wire        rxa_empty, rxb_empty, rxa_hold, rxb_hold, rxa_rd, rxb_rd;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(36), .ADDR(10)) fifo_a (
        .wr_clk(clk_rx_a), .wr_rst(rst_rx_a), .wr_en(wr_en_a), .wr_data(wr_data_a),
        .wr_full(), .wr_level(wr_level_a), .wr_hold(wr_hold_a),
        .rd_clk(clk_dp), .rd_rst(rst_dp), .rd_en(rxa_rd), .rd_data(rxa_data),
        .rd_empty(rxa_empty), .rd_level(), .rd_hold(rxa_hold));

    cdc_fifo #(.WIDTH(36), .ADDR(10)) fifo_b (
        .wr_clk(clk_rx_b), .wr_rst(rst_rx_b), .wr_en(wr_en_b), .wr_data(wr_data_b),
        .wr_full(), .wr_level(wr_level_b), .wr_hold(wr_hold_b),
        .rd_clk(clk_dp), .rd_rst(rst_dp), .rd_en(rxb_rd), .rd_data(rxb_data),
        .rd_empty(rxb_empty), .rd_level(), .rd_hold(rxb_hold));
    /* verilator lint_on PINCONNECTEMPTY */

    // MERGE
    wire        merge_start, merge_valid, merge_end, merge_abort;
    wire [5:0]  merge_user;
    wire [15:0] merge_symbol;
    wire [3:0]  merge_sequence, merge_antenna;
    wire [9:0]  merge_tone;
    wire [15:0] merge_a_re, merge_a_im, merge_b_re, merge_b_im;

    merge merge (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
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
        .count_failed(merge_events[0]), .count_unpaired(merge_events[1]),
        .count_stalled(merge_events[2]), .count_disabled(merge_events[3]));

    // SEQUENCE REMOVAL
    seq_remove #(.TONES(TONES)) seq_remove (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_valid(merge_valid), .merge_tone(merge_tone),
        .merge_antenna(merge_antenna), .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .table_access(table_access), .table_write(table_write),
        .table_sequence(table_sequence), .table_tone(table_tone), .table_wdata(table_wdata),
        .table_ack(table_ack), .table_rdata(table_rdata),
        .ls_valid(ls_valid), .ls_tone(ls_tone), .ls_antenna(ls_antenna),
        .ls_a_re(ls_data[63:48]), .ls_a_im(ls_data[47:32]),
        .ls_b_re(ls_data[31:16]), .ls_b_im(ls_data[15:0]),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_data[67:51]), .avg_a_im(avg_data[50:34]),
        .avg_b_re(avg_data[33:17]), .avg_b_im(avg_data[16:0]),
        .avg_last(avg_last),
        .sym_start(sym_start), .sym_user(sym_user), .sym_symbol(sym_symbol),
        .sym_end(sym_end), .sym_abort(sym_abort));

endmodule

`default_nettype wire
