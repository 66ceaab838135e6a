// Two-clock test design for the sign-off scripts, with one FIFO crossing.
`timescale 1ns / 1ps
`default_nettype none

module crossing_top (
    input  wire clk_dp,
    input  wire clk_upd,
    input  wire enable,
    output wire parity
);

    wire enable_dp;

    cdc_sync sync_enable (.clk(clk_dp), .d(enable), .q(enable_dp));

    reg [3:0] reset_count = 4'd15;
    reg [7:0] count = 8'd0;
    wire      rst_dp = reset_count != 4'd0;

    always @(posedge clk_dp) begin
        if (reset_count != 4'd0)
            reset_count <= reset_count - 4'd1;
        if (enable_dp)
            count <= count + 8'd1;
    end

    // READ-SIDE RESET
    // Asserted without a clk_upd edge and released in clk_upd, as for a
    // domain whose clock can stop.
    reg  reset_request = 1'b1;
    wire rst_upd;

    always @(posedge clk_dp)
        reset_request <= rst_dp;

`ifdef GLITCHY_RESET
    wire request = reset_request | (count == 8'd200);
`else
    wire request = reset_request;
`endif

    cdc_reset_sync #(.ASYNC_ASSERT(1)) upd_reset (.clk(clk_upd), .rst_in(request), .rst_out(rst_upd));

    wire       full, empty, write_hold, read_hold;
    wire [7:0] data;
    wire [4:0] write_level, read_level;

    cdc_fifo #(.WIDTH(8), .ADDR(4)) fifo (
        .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(enable_dp), .wr_data(count),
        .wr_full(full), .wr_level(write_level), .wr_hold(write_hold),
        .rd_clk(clk_upd), .rd_rst(rst_upd), .rd_en(1'b1), .rd_data(data),
        .rd_empty(empty), .rd_level(read_level), .rd_hold(read_hold));

    reg [7:0] seen = 8'd0;

`ifdef DECODED_LEVEL
    wire level_upd;

    cdc_sync sync_level (.clk(clk_upd), .d(count[7:6] == 2'd2), .q(level_upd));
`endif

    always @(posedge clk_upd) begin
        if (!empty)
            seen <= seen ^ data;
`ifdef UNSYNCHRONIZED
        seen[0] <= count[7];
`endif
`ifdef DECODED_LEVEL
        seen[1] <= level_upd;
`endif
    end

    assign parity = ^seen;

endmodule

`default_nettype wire
