// Synthesized wrasse_top in the place of the RTL, for the top-level testbench.
`timescale 1ns / 1ps
`default_nettype none

module wrasse_netlist #(
    parameter TONES            = 64,
    parameter MIN_SPACING      = 29990,
    parameter PHY_RESET_CYCLES = 1000,
    parameter FLASH_TICK_LOG2  = 16
) (
    input  wire       ref_clk,
    input  wire       frame_sync,
    input  wire       rx_a_clk,
    input  wire [3:0] rx_a_data,
    input  wire       rx_b_clk,
    input  wire [3:0] rx_b_data,
    output wire       tx_a_clk,
    output wire [3:0] tx_a_data,
    output wire       tx_b_clk,
    output wire [3:0] tx_b_data,
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    output wire       mdc,
    inout  wire       mdio,
    output wire       phy_reset_n,
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso
);

    // PARAMETER CHECK
    // The netlist has no parameters left, so the testbench's values must be
    // the ones it was synthesized with.
    initial begin
        if (TONES != `NETLIST_TONES || MIN_SPACING != `NETLIST_MIN_SPACING ||
                PHY_RESET_CYCLES != `NETLIST_PHY_RESET_CYCLES ||
                FLASH_TICK_LOG2 != `NETLIST_FLASH_TICK_LOG2)
            $fatal(1, "testbench wants TONES %0d MIN_SPACING %0d PHY_RESET_CYCLES %0d FLASH_TICK_LOG2 %0d, netlist has %0d %0d %0d %0d",
                   TONES, MIN_SPACING, PHY_RESET_CYCLES, FLASH_TICK_LOG2, `NETLIST_TONES,
                   `NETLIST_MIN_SPACING, `NETLIST_PHY_RESET_CYCLES, `NETLIST_FLASH_TICK_LOG2);
    end

    // NETLIST
    wrasse_top netlist (
        .ref_clk(ref_clk), .frame_sync(frame_sync),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data),
        .rx_b_clk(rx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    // NETS THE TESTBENCH READS
    wire [4:0] domain_in_reset = netlist.domain_in_reset;
    wire       rst_eth = netlist.rst_eth;

endmodule

`default_nettype wire
