// Both transmit FIFOs joined as in wrasse_top, for synthesis and timing alone.
`timescale 1ns / 1ps
`default_nettype none

module txfifo_pair (
    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        sample_we,
    input  wire [35:0] sample_a,
    input  wire [35:0] sample_b,
    input  wire        basis_we,
    input  wire [35:0] basis_a,
    input  wire [35:0] basis_b,
    output wire [10:0] level_a,
    output wire [10:0] level_b,
    output wire        cut_a,
    output wire        cut_b,

    input  wire        clk_tx,
    input  wire        rst_tx,
    output wire [15:0] nibbles_a,
    output wire [15:0] nibbles_b,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_ready,
    output wire [31:0] bus_rdata,
    output wire [1:0]  bus_status
);

    // WRITERS
    // The projection writes each link from its own registers.
    reg        we_a = 1'b0, we_b = 1'b0, bwe_a = 1'b0, bwe_b = 1'b0;
    reg [35:0] data_a, data_b, bdata_a, bdata_b;

    always @(posedge clk_dp) begin
        we_a    <= sample_we;
        we_b    <= sample_we;
        bwe_a   <= basis_we;
        bwe_b   <= basis_we;
        data_a  <= sample_a;
        data_b  <= sample_b;
        bdata_a <= basis_a;
        bdata_b <= basis_b;
    end

    // LINK TRANSMIT
    wire full_a, full_b, hold_a, hold_b;
    wire tx_drop  = full_a | full_b;
    wire tx_clear = hold_a | hold_b;

    wire        ready_a, ready_b;
    wire [31:0] rdata_a, rdata_b;
    wire [1:0]  status_a, status_b;

    /* verilator lint_off PINCONNECTEMPTY */
    link_tx_fifo #(.BLOCKS(48), .TX_START_ENTRIES(128)) link_a_tx (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .sample_wr_en(we_a), .sample_wr_data(data_a), .sample_wr_full(full_a),
        .sample_wr_level(level_a), .sample_wr_hold(hold_a),
        .sample_drop(tx_drop), .sample_clear(tx_clear), .sample_cut(cut_a),
        .basis_wr_en(bwe_a), .basis_wr_data(bdata_a), .basis_wr_full(),
        .basis_wr_level(), .basis_wr_hold(),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tx_nibbles(nibbles_a),
        .bus_valid(bus_valid & ~bus_addr[8]), .bus_write(bus_write),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_ready(ready_a),
        .bus_rdata(rdata_a), .bus_status(status_a));

    link_tx_fifo #(.BLOCKS(48), .TX_START_ENTRIES(128)) link_b_tx (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .sample_wr_en(we_b), .sample_wr_data(data_b), .sample_wr_full(full_b),
        .sample_wr_level(level_b), .sample_wr_hold(hold_b),
        .sample_drop(tx_drop), .sample_clear(tx_clear), .sample_cut(cut_b),
        .basis_wr_en(bwe_b), .basis_wr_data(bdata_b), .basis_wr_full(),
        .basis_wr_level(), .basis_wr_hold(),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tx_nibbles(nibbles_b),
        .bus_valid(bus_valid & bus_addr[8]), .bus_write(bus_write),
        .bus_addr({bus_addr[19:9], 1'b0, bus_addr[7:0]}), .bus_wdata(bus_wdata),
        .bus_ready(ready_b), .bus_rdata(rdata_b), .bus_status(status_b));
    /* verilator lint_on PINCONNECTEMPTY */

    assign bus_ready  = ready_a | ready_b;
    assign bus_rdata  = ready_b ? rdata_b : rdata_a;
    assign bus_status = ready_b ? status_b : status_a;

endmodule

`default_nettype wire
