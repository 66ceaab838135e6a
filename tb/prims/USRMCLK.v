// Behavioural model of the ECP5 user access to the MCLK configuration ball, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module USRMCLK (
    input  wire USRMCLKI,
    input  wire USRMCLKTS
);

    // The primitive has no output port, because it drives the MCLK ball
    // inside the configuration block. A testbench reads that ball here as
    // mclk, through a hierarchical reference. The delay to the ball is not
    // timed by nextpnr, so it is a setting: +usrmclk_delay_ps, 5 ns unless
    // given, within the 2 to 8 ns that the flash budget assumes.
    real delay_ps = 5000.0;
    reg  clock_late = 1'b0;
    reg  off_late = 1'b0;

    // A procedural variable cannot take high impedance in Verilator, so
    // mclk is a net behind the two delayed registers.
    /* verilator lint_off UNUSEDSIGNAL */
    wire mclk = off_late ? 1'bz : clock_late;
    /* verilator lint_on UNUSEDSIGNAL */

    initial
        if ($value$plusargs("usrmclk_delay_ps=%f", delay_ps) && (delay_ps < 0.0)) begin
            $display("ERROR: USRMCLK model %m needs a delay of 0 ps or more");
            $finish;
        end

    always @(USRMCLKI)
        clock_late <= #(delay_ps / 1000.0) USRMCLKI;

    always @(USRMCLKTS)
        off_late <= #(delay_ps / 1000.0) USRMCLKTS;

endmodule

`default_nettype wire
