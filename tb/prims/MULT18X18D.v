// Behavioural model of the ECP5 18x18 multiplier with its optional registers, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter MULT_BYPASS      = "DISABLED",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter RESETMODE        = "SYNC",
    // Kept so that every parameter a netlist may set is accepted.
    // verilator lint_off UNUSEDPARAM
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE"
    // verilator lint_on UNUSEDPARAM
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    // verilator lint_off UNUSEDSIGNAL
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire CLK3, CLK2, CLK1,
    // verilator lint_on UNUSEDSIGNAL
    input  wire CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // Every register clocks on CLK0 with its own CE and RST selection. Other
    // clocks, asynchronous reset, bypass and cascade stop the run instead of
    // simulating wrong.
    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0")
                || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
                || (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0")
                || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0")
                || REG_INPUTC_CLK != "NONE" || RESETMODE != "SYNC"
                || MULT_BYPASS != "DISABLED" || SOURCEB_MODE != "B_SHIFT")
            $fatal(1, "MULT18X18D %m: clock, reset, bypass or cascade setting not modelled");
        #1;
        if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
            $fatal(1, "MULT18X18D %m: shift-register operand inputs not modelled");
    end

    // CONTROL SELECTION
    // The selections are three-character strings, widened to the argument.
    /* verilator lint_off WIDTHEXPAND */
    function pick(input [8*4-1:0] name, input [3:0] pins);
        case (name)
            "CE0", "RST0": pick = pins[0];
            "CE1", "RST1": pick = pins[1];
            "CE2", "RST2": pick = pins[2];
            "CE3", "RST3": pick = pins[3];
            default:       pick = 1'b0;
        endcase
    endfunction

    wire [3:0] ce  = {CE3, CE2, CE1, CE0};
    wire [3:0] rst = {RST3, RST2, RST1, RST0};

    // OPERANDS
    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    reg  [18:0] a_reg = 19'd0;          // sign mode travels with the operand
    reg  [18:0] b_reg = 19'd0;

    always @(posedge CLK0) begin
        if (pick(REG_INPUTA_RST, rst))
            a_reg <= 19'd0;
        else if (pick(REG_INPUTA_CE, ce))
            a_reg <= {SIGNEDA, a_in};
        if (pick(REG_INPUTB_RST, rst))
            b_reg <= 19'd0;
        else if (pick(REG_INPUTB_CE, ce))
            b_reg <= {SIGNEDB, b_in};
    end

    wire [18:0] a_used = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_in} : a_reg;
    wire [18:0] b_used = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_in} : b_reg;

    // PRODUCT
    wire signed [18:0] a_wide = {a_used[18] & a_used[17], a_used[17:0]};
    wire signed [18:0] b_wide = {b_used[18] & b_used[17], b_used[17:0]};
    wire signed [35:0] full = a_wide * b_wide;       // 19x19 bits, fits 36 for 18-bit operands
    wire        [36:0] product = {a_used[18] | b_used[18], full};

    reg  [36:0] pipe_reg = 37'd0;
    reg  [36:0] out_reg = 37'd0;

    always @(posedge CLK0) begin
        if (pick(REG_PIPELINE_RST, rst))
            pipe_reg <= 37'd0;
        else if (pick(REG_PIPELINE_CE, ce))
            pipe_reg <= product;
    end

    wire [36:0] pipe_used = REG_PIPELINE_CLK == "NONE" ? product : pipe_reg;

    always @(posedge CLK0) begin
        if (pick(REG_OUTPUT_RST, rst))
            out_reg <= 37'd0;
        else if (pick(REG_OUTPUT_CE, ce))
            out_reg <= pipe_used;
    end

    /* verilator lint_on WIDTHEXPAND */

    wire [36:0] out_used = REG_OUTPUT_CLK == "NONE" ? pipe_used : out_reg;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = out_used[35:0];
    assign SIGNEDP = out_used[36];

endmodule

`default_nettype wire
