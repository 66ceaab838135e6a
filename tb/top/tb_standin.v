// Stand-in for wrasse_top that replays the expected frames, for checking the testbench alone.
`timescale 1ns / 1ps
`default_nettype none

module tb_standin #(
    parameter TONES            = 64,
    parameter MIN_SPACING      = 29990,
    parameter PHY_RESET_CYCLES = 1000,
    parameter FLASH_TICK_LOG2  = 6           // taken for the port list of wrasse_top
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

    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;

    localparam BASIS_WORDS = 140;

    // CLOCKS, PINS AND HOST PORT
    wire clk_dp, clk_eth, clk_upd, clk_tx, clk_rx_a, clk_rx_b, clk_rgmii_rx;
    wire rst_dp, rst_eth, rst_upd, rst_tx, rst_rx_a, rst_rx_b, rst_rgmii_rx;
    wire [4:0] soft_reset, domain_in_reset, domain_request;
    wire pll_a_lock, pll_b_lock;
    wire eth_mdc, eth_mdio_o, eth_mdio_oe, eth_mdio_i, eth_phy_reset_n;
    wire [7:0] eth_tx_data, eth_rx_data;
    wire eth_tx_en, eth_tx_er, eth_rx_dv, eth_rx_er;
    reg  [15:0] tx_word = 16'hFFFF;
    reg  [15:0] tx_word_b = 16'hFFFF;

    wrasse_io io (
        .ref_clk(ref_clk), .frame_sync(frame_sync),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data),
        .rx_b_clk(rx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .clk_dp(clk_dp), .clk_eth(clk_eth), .clk_upd(clk_upd), .clk_tx(clk_tx),
        .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b), .clk_rgmii_rx(clk_rgmii_rx),
        .rst_dp(rst_dp), .rst_eth(rst_eth), .rst_upd(rst_upd), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(rst_rgmii_rx),
        .soft_reset(soft_reset), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .domain_in_reset(domain_in_reset),
        .domain_request(domain_request),
        .eth_mdc(eth_mdc), .eth_mdio_o(eth_mdio_o), .eth_mdio_oe(eth_mdio_oe),
        .eth_mdio_i(eth_mdio_i), .eth_phy_reset_n(eth_phy_reset_n),
        .eth_tx_data(eth_tx_data), .eth_tx_en(eth_tx_en), .eth_tx_er(eth_tx_er),
        .eth_rx_data(eth_rx_data), .eth_rx_dv(eth_rx_dv), .eth_rx_er(eth_rx_er),
        .frame_sync_dp(),
        .rx_a_nibbles(), .rx_a_bitslip(4'd0), .rx_b_nibbles(), .rx_b_bitslip(4'd0),
        .rx_a_delay_loadn({4{~rst_rx_a}}), .rx_a_delay_move(4'd0), .rx_a_delay_direction(4'd0),
        .rx_b_delay_loadn({4{~rst_rx_b}}), .rx_b_delay_move(4'd0), .rx_b_delay_direction(4'd0),
        .tx_a_nibbles(tx_word), .tx_b_nibbles(tx_word_b));

    // Every register access is answered at once with status 0 and zero data.
    wire dp_valid, upd_valid, rx_a_valid, rx_b_valid, tx_valid, flash_valid;

    eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) eth (
        .clk_rgmii_rx(clk_rgmii_rx), .rst_rgmii_rx(rst_rgmii_rx),
        .rx_data(eth_rx_data), .rx_dv(eth_rx_dv), .rx_er(eth_rx_er),
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(eth_tx_er),
        .mdc(eth_mdc), .mdio_o(eth_mdio_o), .mdio_oe(eth_mdio_oe), .mdio_i(eth_mdio_i),
        .phy_reset_n(eth_phy_reset_n), .soft_reset(soft_reset),
        .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .link_a_lock(1'b1), .link_b_lock(1'b1), .domain_in_reset(domain_in_reset),
        .domain_request(domain_request),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .dp_bus_valid(dp_valid), .dp_bus_write(), .dp_bus_addr(), .dp_bus_wdata(),
        .dp_bus_ready(dp_valid), .dp_bus_rdata(32'd0), .dp_bus_status(2'd0),
        .clk_upd(clk_upd), .rst_upd(rst_upd),
        .upd_bus_valid(upd_valid), .upd_bus_write(), .upd_bus_addr(), .upd_bus_wdata(),
        .upd_bus_ready(upd_valid), .upd_bus_rdata(32'd0), .upd_bus_status(2'd0),
        .clk_rx_a(clk_rx_a), .rst_rx_a(rst_rx_a),
        .rx_a_bus_valid(rx_a_valid), .rx_a_bus_write(), .rx_a_bus_addr(), .rx_a_bus_wdata(),
        .rx_a_bus_ready(rx_a_valid), .rx_a_bus_rdata(32'd0), .rx_a_bus_status(2'd0),
        .clk_rx_b(clk_rx_b), .rst_rx_b(rst_rx_b),
        .rx_b_bus_valid(rx_b_valid), .rx_b_bus_write(), .rx_b_bus_addr(), .rx_b_bus_wdata(),
        .rx_b_bus_ready(rx_b_valid), .rx_b_bus_rdata(32'd0), .rx_b_bus_status(2'd0),
        .clk_tx(clk_tx), .rst_tx(rst_tx),
        .tx_bus_valid(tx_valid), .tx_bus_write(), .tx_bus_addr(), .tx_bus_wdata(),
        .tx_bus_ready(tx_valid), .tx_bus_rdata(32'd0), .tx_bus_status(2'd0),
        .flash_bus_valid(flash_valid), .flash_bus_write(), .flash_bus_addr(), .flash_bus_wdata(),
        .flash_bus_ready(flash_valid), .flash_bus_rdata(32'd0), .flash_bus_status(2'd0));

    // INCOMING FRAMES
    // A behavioural deserializer on the link A pins finds each SOF and its
    // symbol number.
    wire [15:0] in_word;
    integer     in_words;
    integer     position = -1;
    integer     started = 0;
    reg  [15:0] started_symbol [0:255];

    tb_link_monitor #(.NAME("standin")) watch_a (
        .link_clk(rx_a_clk), .link_data(rx_a_data), .word(in_word), .words(in_words));

    always @(in_words) begin
        if (position < 0 && in_word == 16'h5A0F)
            position = 0;
        else if (position >= 0)
            position = position + 1;
        if (position == 2) begin
            started_symbol[started % 256] = in_word;
            started = started + 1;
            position = -1;
        end
    end

    // REPLAY
    // Expected symbol frames go out in order when their symbol number has
    // started on link A, each followed by the basis frames of that symbol.
    // Symbol frames differ in length, because an aborted one ends with ABT,
    // so the index gives each frame's offset and length, the same on both
    // links.
    reg  [15:0] symbols_a [0:1048575];
    reg  [15:0] symbols_b [0:1048575];
    reg  [31:0] symbol_index [0:8191];      // offset, length of each frame
    reg  [15:0] bases_a [0:65535];
    reg  [15:0] bases_b [0:65535];
    reg  [8*256-1:0] name;
    integer symbol_frames = 0, basis_frames = 0;
    integer next_symbol = 0, next_basis = 0, served = 0;
    integer index, offset;

    initial begin
        if ($value$plusargs("standin_symbols_a=%s", name)) $readmemh(name, symbols_a);
        if ($value$plusargs("standin_symbols_b=%s", name)) $readmemh(name, symbols_b);
        if ($value$plusargs("standin_symbol_index=%s", name)) $readmemh(name, symbol_index);
        if ($value$plusargs("standin_bases_a=%s", name)) $readmemh(name, bases_a);
        if ($value$plusargs("standin_bases_b=%s", name)) $readmemh(name, bases_b);
        if (!$value$plusargs("standin_symbol_frames=%d", symbol_frames)) symbol_frames = 0;
        if (!$value$plusargs("standin_basis_frames=%d", basis_frames)) basis_frames = 0;
    end

    task automatic send_idle_group;
        integer slot;
        begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                @(posedge clk_tx);
                case (slot)
                    0: tx_word = 16'hFFFF;
                    1: tx_word = 16'h9999;
                    2: tx_word = 16'h4444;
                    default: tx_word = 16'hCCCC;
                endcase
                tx_word_b = tx_word;
            end
        end
    endtask

    initial begin
        forever begin
            if (served < started) begin
                while (next_symbol < symbol_frames &&
                       symbols_a[symbol_index[2 * next_symbol] + 2] != started_symbol[served % 256])
                    next_symbol = next_symbol + 1;
                if (next_symbol < symbol_frames) begin
                    offset = symbol_index[2 * next_symbol];
                    repeat (200) send_idle_group;
                    for (index = 0; index < symbol_index[2 * next_symbol + 1]; index = index + 1) begin
                        @(posedge clk_tx);
                        tx_word = symbols_a[offset + index];
                        tx_word_b = symbols_b[offset + index];
                    end
                    while (next_basis < basis_frames &&
                           bases_a[next_basis * BASIS_WORDS + 2] == symbols_a[offset + 2]) begin
                        repeat (2) send_idle_group;
                        for (index = 0; index < BASIS_WORDS; index = index + 1) begin
                            @(posedge clk_tx);
                            tx_word = bases_a[next_basis * BASIS_WORDS + index];
                            tx_word_b = bases_b[next_basis * BASIS_WORDS + index];
                        end
                        next_basis = next_basis + 1;
                    end
                    next_symbol = next_symbol + 1;
                end
                served = served + 1;
            end
            send_idle_group;
        end
    end

    // Unused stand-in inputs and clocks
    wire unused = &{1'b0, clk_dp, clk_upd, clk_rx_a, clk_rx_b, rx_b_clk, rx_b_data, rst_dp,
                    rst_upd, rst_tx, rst_rx_a, rst_rx_b, MIN_SPACING[0], TONES[0],
                    flash_miso, FLASH_TICK_LOG2[0]};

endmodule

`default_nettype wire
