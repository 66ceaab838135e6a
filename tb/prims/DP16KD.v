// Behavioural model of the ECP5 block RAM in the modes that the RTL and yosys use.
`timescale 1ns / 1ps
`default_nettype none

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    // widths of the longest values, so that every compare is exact
    parameter [8*6-1:0]  REGMODE_A   = "NOREG",
    parameter [8*6-1:0]  REGMODE_B   = "NOREG",
    parameter [8*5-1:0]  RESETMODE   = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter [8*15-1:0] WRITEMODE_A = "NORMAL",
    parameter [8*15-1:0] WRITEMODE_B = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    // verilator lint_off UNUSEDPARAM
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter WID                 = 0,
    // verilator lint_on UNUSEDPARAM
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,

    input  wire OCEA, OCEB
);

    // SUPPORTED MODES
    // True dual port at 9 or 18 bits on both sides, or the 36-bit pseudo
    // dual port (write on A, read on B). Anything else stops the run.
    localparam WIDE = DATA_WIDTH_A == 36;
    localparam OUTREG_A = REGMODE_A == "OUTREG";
    localparam OUTREG_B = REGMODE_B == "OUTREG";

    initial begin
        if (!((DATA_WIDTH_A == DATA_WIDTH_B) &&
              (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)))
            $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && !OUTREG_A) || (REGMODE_B != "NOREG" && !OUTREG_B))
            $fatal(1, "DP16KD %m: unknown REGMODE");
        if (WIDE && (OUTREG_A != OUTREG_B))
            $fatal(1, "DP16KD %m: the 36-bit read needs the same REGMODE on both sides");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD %m: chip-select decode not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: unknown RESETMODE");
        if (|{
                INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
                INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
                INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
                INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
                INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
                INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
                INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
                INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
            $fatal(1, "DP16KD %m: initial contents not modelled");
        #1;
        if ({CSA2, CSA1, CSA0, CSB2, CSB1, CSB0} !== 6'd0)
            $fatal(1, "DP16KD %m: chip selects must be tied low");
    end

    // PINS
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                       ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    // port B has no use for bit 2, since it never writes 36 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                       ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    reg [17:0] read_a = 18'd0;
    reg [35:0] read_b = 36'd0;

    // OUTPUT REGISTERS
    // With REGMODE OUTREG the word is registered once more on the port's own
    // clock, enabled by OCE. In the 36-bit mode both halves come from port B.
    reg [17:0] held_a = 18'd0;
    reg [35:0] held_b = 36'd0;

    always @(posedge clock_a)
        if (OCEA)
            held_a <= read_a;

    always @(posedge clock_b)
        if (OCEB)
            held_b <= read_b;

    wire [17:0] out_a = OUTREG_A ? held_a : read_a;
    wire [35:0] out_b = OUTREG_B ? held_b : read_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b[17:0] : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

    // The asynchronous read reset is not modelled, and neither is a read
    // reset in front of an output register. The design ties them low, and a
    // run that raises one stops.
    always @(posedge RSTA or posedge RSTB)
        if (RESETMODE == "ASYNC")
            $fatal(1, "DP16KD %m: asynchronous read reset not modelled");

    always @(posedge clock_a)
        if (RSTA && (OUTREG_A || (WIDE && OUTREG_B)))
            $fatal(1, "DP16KD %m: read reset with an output register not modelled");

    always @(posedge clock_b)
        if (RSTB && OUTREG_B)
            $fatal(1, "DP16KD %m: read reset with an output register not modelled");

    // STORAGE
    // Two 9-bit halves of 1,024 words, so byte enables are plain writes.
    // A 36-bit word n is held in words 2n (DIA, DOA) and 2n+1 (DIB, DOB).
    reg [8:0] low  [0:1023];
    reg [8:0] high [0:1023];

    // PORT A
    wire [9:0]  word_a = WIDE ? {ada[13:5], 1'b0} : ada[13:4];
    wire        select_a = (DATA_WIDTH_A == 9) & ada[3];
    wire [17:0] old_a = DATA_WIDTH_A == 9 ? {9'd0, select_a ? high[word_a] : low[word_a]}
                                          : {high[word_a], low[word_a]};
    wire [17:0] new_a = DATA_WIDTH_A == 9 ? {9'd0, dia[8:0]}
                                          : {ada[1] ? dia[17:9] : high[word_a],
                                             ada[0] ? dia[8:0] : low[word_a]};

    always @(posedge clock_a) begin
        if (RSTA && RESETMODE == "SYNC") begin
            read_a <= 18'd0;
        end else if (CEA) begin
            if (WEA) begin
                if (WIDE) begin
                    if (ada[0]) low[word_a]      <= dia[8:0];
                    if (ada[1]) high[word_a]     <= dia[17:9];
                    if (ada[2]) low[word_a + 1]  <= dib[8:0];
                    if (ada[3]) high[word_a + 1] <= dib[17:9];
                end else if (DATA_WIDTH_A == 9) begin
                    if (select_a) high[word_a] <= dia[8:0];
                    else          low[word_a]  <= dia[8:0];
                end else begin
                    if (ada[0]) low[word_a]  <= dia[8:0];
                    if (ada[1]) high[word_a] <= dia[17:9];
                end
            end
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                read_a <= old_a;
            else if (WRITEMODE_A == "WRITETHROUGH")
                read_a <= new_a;
        end
    end

    // PORT B
    wire [9:0]  word_b = WIDE ? {adb[13:5], 1'b0} : adb[13:4];
    wire        select_b = (DATA_WIDTH_B == 9) & adb[3];
    wire [17:0] old_b = DATA_WIDTH_B == 9 ? {9'd0, select_b ? high[word_b] : low[word_b]}
                                          : {high[word_b], low[word_b]};
    wire [17:0] new_b = DATA_WIDTH_B == 9 ? {9'd0, dib[8:0]}
                                          : {adb[1] ? dib[17:9] : high[word_b],
                                             adb[0] ? dib[8:0] : low[word_b]};

    always @(posedge clock_b) begin
        if (RSTB && RESETMODE == "SYNC") begin
            read_b <= 36'd0;
        end else if (CEB) begin
            if (WIDE) begin
                read_b <= {high[word_b + 1], low[word_b + 1], high[word_b], low[word_b]};
            end else begin
                if (WEB) begin
                    if (DATA_WIDTH_B == 9) begin
                        if (select_b) high[word_b] <= dib[8:0];
                        else          low[word_b]  <= dib[8:0];
                    end else begin
                        if (adb[0]) low[word_b]  <= dib[8:0];
                        if (adb[1]) high[word_b] <= dib[17:9];
                    end
                end
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= {18'd0, old_b};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= {18'd0, new_b};
            end
        end
    end

endmodule

`default_nettype wire
