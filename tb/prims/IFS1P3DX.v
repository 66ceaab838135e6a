// Behavioural model of the ECP5 I/O input register, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module IFS1P3DX #(
    // GSR is kept for the primitive's parameter list and not modelled.
    // verilator lint_off UNUSEDPARAM
    parameter GSR = "ENABLED"
    // verilator lint_on UNUSEDPARAM
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q = 1'b0
);

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

`default_nettype wire
