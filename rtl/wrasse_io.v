// Pin-side shell of wrasse-srs with the clock and reset unit and every I/O unit.
`timescale 1ns / 1ps
`default_nettype none

module wrasse_io #(
    parameter RX_A_DELAY_TAPS = 21,
    parameter RX_B_DELAY_TAPS = 21
) (
    // PINS
    input  wire        ref_clk,
    input  wire        frame_sync,
    input  wire        rx_a_clk,
    input  wire [3:0]  rx_a_data,
    input  wire        rx_b_clk,
    input  wire [3:0]  rx_b_data,
    output wire        tx_a_clk,
    output wire [3:0]  tx_a_data,
    output wire        tx_b_clk,
    output wire [3:0]  tx_b_data,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // CLOCKS AND RESETS
    output wire        clk_dp,
    output wire        clk_eth,
    output wire        clk_upd,
    output wire        clk_tx,
    output wire        clk_rx_a,
    output wire        clk_rx_b,
    output wire        clk_rgmii_rx,
    output wire        rst_dp,
    output wire        rst_eth,
    output wire        rst_upd,
    output wire        rst_tx,
    output wire        rst_rx_a,
    output wire        rst_rx_b,
    output wire        rst_rgmii_rx,

    // clk_eth
    input  wire [4:0]  soft_reset,
    output wire        pll_a_lock,
    output wire        pll_b_lock,
    output wire [4:0]  domain_in_reset,
    output wire [4:0]  domain_request,
    input  wire        eth_mdc,
    input  wire        eth_mdio_o,
    input  wire        eth_mdio_oe,
    output wire        eth_mdio_i,      // not synchronized
    input  wire        eth_phy_reset_n,
    input  wire [7:0]  eth_tx_data,
    input  wire        eth_tx_en,
    input  wire        eth_tx_er,

    // clk_rgmii_rx
    output wire [7:0]  eth_rx_data,
    output wire        eth_rx_dv,
    output wire        eth_rx_er,

    // clk_dp
    output wire        frame_sync_dp,

    // clk_rx_a and clk_rx_b
    output wire [15:0] rx_a_nibbles,
    input  wire [3:0]  rx_a_bitslip,
    input  wire [3:0]  rx_a_delay_loadn,
    input  wire [3:0]  rx_a_delay_move,
    input  wire [3:0]  rx_a_delay_direction,
    output wire [15:0] rx_b_nibbles,
    input  wire [3:0]  rx_b_bitslip,
    input  wire [3:0]  rx_b_delay_loadn,
    input  wire [3:0]  rx_b_delay_move,
    input  wire [3:0]  rx_b_delay_direction,

    // clk_tx
    input  wire [15:0] tx_a_nibbles,
    input  wire [15:0] tx_b_nibbles
);

    wire clk_eth90;
    wire eclk_tx;
    wire tx_eclk_stop, tx_div_reset;
    wire rx_a_eclk_stop, rx_a_div_reset;
    wire rx_b_eclk_stop, rx_b_div_reset;

    clock_reset clocks (
        .ref_clk(ref_clk),
        .clk_dp(clk_dp), .clk_eth(clk_eth), .clk_eth90(clk_eth90), .clk_upd(clk_upd),
        .eclk_tx(eclk_tx), .clk_tx(clk_tx), .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b),
        .clk_rgmii_rx(clk_rgmii_rx),
        .tx_eclk_stop(tx_eclk_stop), .tx_div_reset(tx_div_reset),
        .rx_a_eclk_stop(rx_a_eclk_stop), .rx_a_div_reset(rx_a_div_reset),
        .rx_b_eclk_stop(rx_b_eclk_stop), .rx_b_div_reset(rx_b_div_reset),
        .soft_reset(soft_reset), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .domain_in_reset(domain_in_reset), .domain_request(domain_request),
        .rst_dp(rst_dp), .rst_eth(rst_eth), .rst_upd(rst_upd), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(rst_rgmii_rx));

    // LINKS
    lvds_rx_phy #(.DELAY_TAPS(RX_A_DELAY_TAPS)) receive_a (
        .rx_clk(rx_a_clk), .rx_data(rx_a_data),
        .eclk_stop(rx_a_eclk_stop), .div_reset(rx_a_div_reset),
        .clk_rx(clk_rx_a), .rst_rx(rst_rx_a), .bitslip(rx_a_bitslip),
        .delay_loadn(rx_a_delay_loadn), .delay_move(rx_a_delay_move),
        .delay_direction(rx_a_delay_direction), .rx_nibbles(rx_a_nibbles));

    lvds_rx_phy #(.DELAY_TAPS(RX_B_DELAY_TAPS)) receive_b (
        .rx_clk(rx_b_clk), .rx_data(rx_b_data),
        .eclk_stop(rx_b_eclk_stop), .div_reset(rx_b_div_reset),
        .clk_rx(clk_rx_b), .rst_rx(rst_rx_b), .bitslip(rx_b_bitslip),
        .delay_loadn(rx_b_delay_loadn), .delay_move(rx_b_delay_move),
        .delay_direction(rx_b_delay_direction), .rx_nibbles(rx_b_nibbles));

    lvds_tx_phy transmit (
        .eclk_tx(eclk_tx), .eclk_stop(tx_eclk_stop), .div_reset(tx_div_reset),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tx_a_nibbles(tx_a_nibbles), .tx_b_nibbles(tx_b_nibbles),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data));

    // ETHERNET
    rgmii_phy ethernet (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .clk_rgmii_rx(clk_rgmii_rx), .rst_rgmii_rx(rst_rgmii_rx),
        .rx_data(eth_rx_data), .rx_dv(eth_rx_dv), .rx_er(eth_rx_er),
        .clk_eth(clk_eth), .clk_eth90(clk_eth90), .rst_eth(rst_eth),
        .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(eth_tx_er));

    assign mdc = eth_mdc;
    assign mdio = eth_mdio_oe ? eth_mdio_o : 1'bz;
    assign eth_mdio_i = mdio;
    assign phy_reset_n = eth_phy_reset_n;

    // FRAME SYNC
    cdc_sync frame_sync_to_dp (.clk(clk_dp), .d(frame_sync), .q(frame_sync_dp));

endmodule

`default_nettype wire
