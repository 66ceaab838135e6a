// Transmit serializer of both outgoing links on one shared edge clock.
`timescale 1ns / 1ps
`default_nettype none

module lvds_tx_phy (
    input  wire        eclk_tx,         // PLL B 240 MHz
    input  wire        eclk_stop,       // from clock_reset
    input  wire        div_reset,       // from clock_reset

    output wire        clk_tx,
    input  wire        rst_tx,
    input  wire [15:0] tx_a_nibbles,    // clk_tx, bit 4p+3 leaves first on pair p
    input  wire [15:0] tx_b_nibbles,    // clk_tx

    output wire        tx_a_clk,
    output wire [3:0]  tx_a_data,
    output wire        tx_b_clk,
    output wire [3:0]  tx_b_data
);

    // CLOCKING
    // One bridge carries the edge clock to banks 6 and 7, and one CLKDIVF
    // makes clk_tx for both links.
    wire bridged;
    wire eclk;

    // CLK1 stays open, because nextpnr cannot route a constant to a bridge.
    // verilator lint_off PINCONNECTEMPTY
    ECLKBRIDGECS bridge (.CLK0(eclk_tx), .CLK1(), .SEL(1'b0), .ECSOUT(bridged));
    // verilator lint_on PINCONNECTEMPTY
    ECLKSYNCB edge_sync (.ECLKI(bridged), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(clk_tx));

    // FORWARDED CLOCKS
    // A 1010 pattern gives a 240 MHz clock whose edges line up with the data
    // transitions.
    ODDRX2F clock_a (
        .SCLK(clk_tx), .ECLK(eclk), .RST(1'b0),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_a_clk));
    ODDRX2F clock_b (
        .SCLK(clk_tx), .ECLK(eclk), .RST(1'b0),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_b_clk));

    // SERIALIZERS
    // rst_tx clears the data gearboxes as soon as it asserts, which happens
    // without a clock when the edge clock stops. The words they held would
    // otherwise leave the pins when the clock returns.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : lane
            ODDRX2F serializer_a (
                .SCLK(clk_tx), .ECLK(eclk), .RST(rst_tx),
                .D0(tx_a_nibbles[4 * pair + 3]), .D1(tx_a_nibbles[4 * pair + 2]),
                .D2(tx_a_nibbles[4 * pair + 1]), .D3(tx_a_nibbles[4 * pair]),
                .Q(tx_a_data[pair]));
            ODDRX2F serializer_b (
                .SCLK(clk_tx), .ECLK(eclk), .RST(rst_tx),
                .D0(tx_b_nibbles[4 * pair + 3]), .D1(tx_b_nibbles[4 * pair + 2]),
                .D2(tx_b_nibbles[4 * pair + 1]), .D3(tx_b_nibbles[4 * pair]),
                .Q(tx_b_data[pair]));
        end
    endgenerate

endmodule

`default_nettype wire
