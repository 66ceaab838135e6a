// Arithmetic right shift with round half up, two register stages.
`timescale 1ns / 1ps
`default_nettype none

module upd_round_shift (
    input  wire               clk,
    input  wire signed [55:0] value,
    input  wire        [55:0] half,    // 2^(shift-1), or 0 for no shift
    input  wire        [5:0]  shift,
    output reg         [17:0] result = 18'd0
);

    reg  signed [55:0] biased = 56'sd0;

    // The callers keep the result within 18 bits, so the upper bits are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [55:0] shifted = biased >>> shift;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        biased <= value + $signed(half);
        result <= shifted[17:0];
    end

endmodule

`default_nettype wire
