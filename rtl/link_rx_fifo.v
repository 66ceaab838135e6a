// Link receiver with its receive FIFO, read in clk_dp.
`timescale 1ns / 1ps
`default_nettype none

module link_rx_fifo #(
    parameter BLOCKS      = 48,
    parameter MIN_SPACING = 29990,
    parameter DELAY_TAPS  = 21
) (
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire [15:0] rx_nibbles,
    output wire [3:0]  phy_bitslip,
    output wire [3:0]  phy_delay_loadn,
    output wire [3:0]  phy_delay_move,
    output wire [3:0]  phy_delay_direction,
    output wire        rx_lock,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_ready,
    output wire [31:0] bus_rdata,
    output wire [1:0]  bus_status,

    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        fifo_rd,
    output wire [35:0] fifo_data,
    output wire        fifo_empty,
    output wire [10:0] fifo_level,
    output wire        fifo_hold
);

    wire        wr_en;
    wire [35:0] wr_data;
    wire [10:0] wr_level;
    wire        wr_hold;

    link_rx #(
        .BLOCKS(BLOCKS), .MIN_SPACING(MIN_SPACING), .FIFO_ADDR(10), .DELAY_TAPS(DELAY_TAPS)
    ) receiver (
        .clk_rx(clk_rx), .rst_rx(rst_rx),
        .rx_nibbles(rx_nibbles), .phy_bitslip(phy_bitslip),
        .phy_delay_loadn(phy_delay_loadn), .phy_delay_move(phy_delay_move),
        .phy_delay_direction(phy_delay_direction),
        .rx_lock(rx_lock),
        .fifo_wr_en(wr_en), .fifo_wr_data(wr_data),
        .fifo_wr_level(wr_level), .fifo_wr_hold(wr_hold),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ready(bus_ready), .bus_rdata(bus_rdata),
        .bus_status(bus_status));

    // The receiver keeps its own room check on wr_level, so wr_full is not needed.
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(36), .ADDR(10)) samples (
        .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(), .wr_level(wr_level), .wr_hold(wr_hold),
        .rd_clk(clk_dp), .rd_rst(rst_dp), .rd_en(fifo_rd), .rd_data(fifo_data),
        .rd_empty(fifo_empty), .rd_level(fifo_level), .rd_hold(fifo_hold));
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
