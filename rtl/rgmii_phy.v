// RGMII double-data-rate pins to 8-bit single-rate streams each way.
`timescale 1ns / 1ps
`default_nettype none

module rgmii_phy (
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,

    output wire       clk_rgmii_rx,
    input  wire       rst_rgmii_rx,
    output reg  [7:0] rx_data = 8'd0,   // clk_rgmii_rx
    output reg        rx_dv = 1'b0,
    output reg        rx_er = 1'b0,

    input  wire       clk_eth,
    input  wire       clk_eth90,
    input  wire       rst_eth,
    input  wire [7:0] tx_data,          // clk_eth
    input  wire       tx_en,
    input  wire       tx_er
);

    // RECEIVE
    // The PHY delays RXC by 2 ns (RGMII-ID), so both edges sample in the eye.
    // The low nibble arrives on the rising edge.
    assign clk_rgmii_rx = rgmii_rxc;

    wire [3:0] rxd_rise, rxd_fall;
    wire       ctl_rise, ctl_fall;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rx_bit
            IDDRX1F capture (
                .D(rgmii_rxd[bit_index]), .SCLK(clk_rgmii_rx), .RST(1'b0),
                .Q0(rxd_rise[bit_index]), .Q1(rxd_fall[bit_index]));
        end
    endgenerate

    IDDRX1F capture_ctl (
        .D(rgmii_rx_ctl), .SCLK(clk_rgmii_rx), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

    always @(posedge clk_rgmii_rx) begin
        rx_data <= {rxd_fall, rxd_rise};
        if (rst_rgmii_rx) begin
            rx_dv <= 1'b0;
            rx_er <= 1'b0;
        end else begin
            rx_dv <= ctl_rise;
            rx_er <= ctl_rise ^ ctl_fall;
        end
    end

    // TRANSMIT
    // Data leaves on clk_eth and TXC on its 90 degree copy, so TXC edges sit
    // 2 ns into each data bit.
    reg [7:0] tx_data_q = 8'd0;
    reg       tx_en_q = 1'b0;
    reg       tx_er_q = 1'b0;

    always @(posedge clk_eth) begin
        tx_data_q <= tx_data;
        if (rst_eth) begin
            tx_en_q <= 1'b0;
            tx_er_q <= 1'b0;
        end else begin
            tx_en_q <= tx_en;
            tx_er_q <= tx_er;
        end
    end

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : tx_bit
            ODDRX1F launch (
                .SCLK(clk_eth), .RST(1'b0),
                .D0(tx_data_q[bit_index]), .D1(tx_data_q[bit_index + 4]),
                .Q(rgmii_txd[bit_index]));
        end
    endgenerate

    ODDRX1F launch_ctl (
        .SCLK(clk_eth), .RST(1'b0), .D0(tx_en_q), .D1(tx_en_q ^ tx_er_q), .Q(rgmii_tx_ctl));

    ODDRX1F launch_clock (
        .SCLK(clk_eth90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule

`default_nettype wire
