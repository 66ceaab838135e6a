// Pin-compatible stand-in for wrasse_top that places and routes the I/O shell alone.
`timescale 1ns / 1ps
`default_nettype none

module io_check_top (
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

    // Every input of the shell is driven from logic that reaches a pin, so
    // that synthesis keeps each clock domain. The clock nets carry the names
    // that the LPF constrains.
    wire        clk_dp, clk_eth, clk_upd, clk_tx, clk_rx_a, clk_rx_b, clk_rgmii_rx;
    wire        rst_dp, rst_eth, rst_upd, rst_tx, rst_rx_a, rst_rx_b, rst_rgmii_rx;
    wire        pll_a_lock, pll_b_lock, mdio_in, frame_sync_dp;
    wire [4:0]  domain_in_reset;
    wire [7:0]  eth_rx_data;
    wire        eth_rx_dv, eth_rx_er;
    wire [15:0] rx_a_nibbles, rx_b_nibbles, tx_a_nibbles, tx_b_nibbles;
    wire [9:0]  eth_tx_word;
    wire        eth_tx_empty;
    reg  [4:0]  soft_reset = 5'd0;
    reg  [3:0]  rx_a_bitslip = 4'd0, rx_b_bitslip = 4'd0;
    reg  [3:0]  rx_a_move = 4'd0, rx_a_direction = 4'd0;
    reg  [3:0]  rx_b_move = 4'd0, rx_b_direction = 4'd0;
    reg  [7:0]  mdc_count = 8'd0;
    reg         mdio_out = 1'b0, phy_reset = 1'b1;

    wrasse_io shell (
        .ref_clk(ref_clk), .frame_sync(frame_sync),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data), .rx_b_clk(rx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data), .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .clk_dp(clk_dp), .clk_eth(clk_eth), .clk_upd(clk_upd), .clk_tx(clk_tx),
        .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b), .clk_rgmii_rx(clk_rgmii_rx),
        .rst_dp(rst_dp), .rst_eth(rst_eth), .rst_upd(rst_upd), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(rst_rgmii_rx),
        .soft_reset(soft_reset), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .domain_in_reset(domain_in_reset),
        .eth_mdc(mdc_count[7]), .eth_mdio_o(mdio_out), .eth_mdio_oe(mdc_count[6]),
        .eth_mdio_i(mdio_in), .eth_phy_reset_n(~phy_reset),
        .eth_tx_data(eth_tx_word[7:0]), .eth_tx_en(eth_tx_word[8] & ~eth_tx_empty),
        .eth_tx_er(eth_tx_word[9] & ~eth_tx_empty),
        .eth_rx_data(eth_rx_data), .eth_rx_dv(eth_rx_dv), .eth_rx_er(eth_rx_er),
        .frame_sync_dp(frame_sync_dp),
        .rx_a_nibbles(rx_a_nibbles), .rx_a_bitslip(rx_a_bitslip),
        .rx_a_delay_loadn({4{~rst_rx_a}}), .rx_a_delay_move(rx_a_move),
        .rx_a_delay_direction(rx_a_direction),
        .rx_b_nibbles(rx_b_nibbles), .rx_b_bitslip(rx_b_bitslip),
        .rx_b_delay_loadn({4{~rst_rx_b}}), .rx_b_delay_move(rx_b_move),
        .rx_b_delay_direction(rx_b_direction),
        .tx_a_nibbles(tx_a_nibbles), .tx_b_nibbles(tx_b_nibbles));

    // LINKS
    // Unused FIFO outputs are left open.
    // verilator lint_off PINCONNECTEMPTY
    // Received words loop back to the transmitter through the FIFOs the real
    // design uses, and a pair slips while its nibble is zero.
    wire a_empty, b_empty;

    cdc_fifo #(.WIDTH(16), .ADDR(4)) loop_a (
        .wr_clk(clk_rx_a), .wr_rst(rst_rx_a), .wr_en(1'b1), .wr_data(rx_a_nibbles),
        .wr_full(), .wr_level(), .wr_hold(),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(~a_empty), .rd_data(tx_a_nibbles),
        .rd_empty(a_empty), .rd_level(), .rd_hold());

    cdc_fifo #(.WIDTH(16), .ADDR(4)) loop_b (
        .wr_clk(clk_rx_b), .wr_rst(rst_rx_b), .wr_en(1'b1), .wr_data(rx_b_nibbles),
        .wr_full(), .wr_level(), .wr_hold(),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(~b_empty), .rd_data(tx_b_nibbles),
        .rd_empty(b_empty), .rd_level(), .rd_hold());

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : controls
            always @(posedge clk_rx_a)
                rx_a_bitslip[pair] <= ~rst_rx_a & (rx_a_nibbles[4 * pair +: 4] == 4'd0);
            always @(posedge clk_rx_b)
                rx_b_bitslip[pair] <= ~rst_rx_b & (rx_b_nibbles[4 * pair +: 4] == 4'd0);

            // The input delays are stepped from fabric registers, as in the
            // design, so that LOADN, MOVE and DIRECTION are routed into the
            // I/O logic of every pair.
            always @(posedge clk_rx_a) begin
                rx_a_move[pair]      <= ~rst_rx_a & (rx_a_nibbles[4 * pair +: 4] == 4'd15);
                rx_a_direction[pair] <= rx_a_nibbles[4 * pair];
            end
            always @(posedge clk_rx_b) begin
                rx_b_move[pair]      <= ~rst_rx_b & (rx_b_nibbles[4 * pair +: 4] == 4'd15);
                rx_b_direction[pair] <= rx_b_nibbles[4 * pair];
            end
        end
    endgenerate

    // ETHERNET
    cdc_fifo #(.WIDTH(10), .ADDR(4)) loop_eth (
        .wr_clk(clk_rgmii_rx), .wr_rst(rst_rgmii_rx), .wr_en(1'b1),
        .wr_data({eth_rx_er, eth_rx_dv, eth_rx_data}),
        .wr_full(), .wr_level(), .wr_hold(),
        .rd_clk(clk_eth), .rd_rst(rst_eth), .rd_en(~eth_tx_empty), .rd_data(eth_tx_word),
        .rd_empty(eth_tx_empty), .rd_level(), .rd_hold());

    // verilator lint_on PINCONNECTEMPTY

    // DATAPATH AND UPDATE DOMAINS
    reg  [7:0] dp_count = 8'd0, upd_count = 8'd0;
    wire [1:0] far_bits;

    always @(posedge clk_dp) begin
        if (rst_dp)
            dp_count <= 8'd0;
        else if (frame_sync_dp)
            dp_count <= dp_count + 8'd1;
    end

    always @(posedge clk_upd) begin
        if (rst_upd)
            upd_count <= 8'd0;
        else
            upd_count <= upd_count + 8'd1;
    end

    cdc_sync #(.WIDTH(2)) far_sync (
        .clk(clk_eth), .d({upd_count[7], dp_count[7]}), .q(far_bits));

    // STATUS AND CONTROL
    wire mdio_at_eth;

    cdc_sync mdio_sync (.clk(clk_eth), .d(mdio_in), .q(mdio_at_eth));

    always @(posedge clk_eth) begin
        if (rst_eth) begin
            mdc_count <= 8'd0;
            mdio_out <= 1'b0;
            phy_reset <= 1'b1;
            soft_reset <= 5'd0;
        end else begin
            mdc_count <= mdc_count + 8'd1;
            mdio_out <= ^{domain_in_reset, pll_a_lock, pll_b_lock, far_bits};
            phy_reset <= mdio_at_eth & far_bits[0];
            soft_reset <= {soft_reset[3:0], mdio_at_eth & ~far_bits[1]};
        end
    end

    // FLASH
    // Chip select and MOSI leave registers and MISO lands in one, as in the
    // flash port, and SCK reaches the MCLK ball through USRMCLK.
    reg flash_select = 1'b1, flash_data = 1'b0, flash_sample = 1'b0;

    always @(posedge clk_eth) begin
        flash_select <= mdc_count[5];
        flash_sample <= flash_miso;
        flash_data   <= flash_sample ^ mdc_count[3];
    end

    assign flash_cs_n = flash_select;
    assign flash_mosi = flash_data;

    USRMCLK flash_clock (.USRMCLKI(mdc_count[1]), .USRMCLKTS(1'b0));

endmodule

`default_nettype wire
