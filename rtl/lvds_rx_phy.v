// Receive deserializer of one incoming link, 4:1 geared with per-pair bit slip.
`timescale 1ns / 1ps
`default_nettype none

module lvds_rx_phy #(
    parameter DELAY_TAPS = 21           // DELAYF taps on every data pair after LOADN
) (
    input  wire        rx_clk,          // forwarded 240 MHz clock pin
    input  wire [3:0]  rx_data,         // data pins, 480 Mb/s
    input  wire        eclk_stop,       // from clock_reset
    input  wire        div_reset,       // from clock_reset

    output wire        clk_rx,
    input  wire        rst_rx,
    input  wire [3:0]  bitslip,         // clk_rx, one-cycle pulse per pair
    input  wire [3:0]  delay_loadn,     // clk_rx, per pair
    input  wire [3:0]  delay_move,
    input  wire [3:0]  delay_direction,
    output wire [15:0] rx_nibbles       // clk_rx, bit 4p+3 earliest on pair p
);

    // CLOCKING
    wire eclk;

    ECLKSYNCB edge_sync (.ECLKI(rx_clk), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(clk_rx));

    // DESERIALIZERS
    // Bit slip runs in fabric over a 7-bit history for each pair. The CLKDIVF
    // ALIGNWD pin would move all four pairs of a link together, and nextpnr
    // leaves the IDDRX2F ALIGNWD pin unconnected.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : lane
            wire       delayed;
            wire [3:0] word;            // word[3] earliest

            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay (
                .A(rx_data[pair]), .LOADN(delay_loadn[pair]), .MOVE(delay_move[pair]),
                .DIRECTION(delay_direction[pair]), .Z(delayed), .CFLAG());
            /* verilator lint_on PINCONNECTEMPTY */

            IDDRX2F gearbox (
                .D(delayed), .SCLK(clk_rx), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(word[3]), .Q1(word[2]), .Q2(word[1]), .Q3(word[0]));

            reg [3:0] previous = 4'd0;
            reg [1:0] slip = 2'd0;
            reg [3:0] nibble = 4'd0;
            reg  [3:0] window;

            always @(*) begin
                case (slip)
                    2'd0: window = previous;
                    2'd1: window = {previous[2:0], word[3]};
                    2'd2: window = {previous[1:0], word[3:2]};
                    default: window = {previous[0], word[3:1]};
                endcase
            end

            always @(posedge clk_rx) begin
                if (rst_rx) begin
                    previous <= 4'd0;
                    slip <= 2'd0;
                    nibble <= 4'd0;
                end else begin
                    previous <= word;
                    if (bitslip[pair])
                        slip <= slip + 2'd1;
                    nibble <= window;
                end
            end

            assign rx_nibbles[4 * pair +: 4] = nibble;
        end
    endgenerate

endmodule

`default_nettype wire
