// Behavioural model of the ECP5 I/O output register with preset, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module OFS1P3BX #(
    // GSR is kept for the primitive's parameter list and not modelled.
    // verilator lint_off UNUSEDPARAM
    parameter GSR = "ENABLED"
    // verilator lint_on UNUSEDPARAM
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q = 1'b1
);

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

`default_nettype wire
