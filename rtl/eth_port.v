// Ethernet port: MAC, ARP, UDP host protocol, MDIO and the register bus.
`timescale 1ns / 1ps
`default_nettype none

module eth_port #(
    parameter PHY_RESET_CYCLES = 2097152,
    parameter TIMEOUT = 4096
) (
    input  wire        clk_rgmii_rx,
    input  wire        rst_rgmii_rx,
    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,

    input  wire        clk_eth,
    input  wire        rst_eth,
    output wire [7:0]  tx_data,
    output wire        tx_en,
    output wire        tx_er,

    output wire        mdc,
    output wire        mdio_o,
    output wire        mdio_oe,
    input  wire        mdio_i,
    output wire        phy_reset_n,
    output wire [4:0]  soft_reset,

    input  wire        pll_a_lock,
    input  wire        pll_b_lock,
    input  wire        link_a_lock,
    input  wire        link_b_lock,
    input  wire [4:0]  domain_in_reset,   // any clock, synchronized here
    input  wire [4:0]  domain_request,    // clk_eth register of clock_reset

    output wire        flash_bus_valid,   // 0x000100 to 0x0001FF, clk_eth
    output wire        flash_bus_write,
    output wire [19:0] flash_bus_addr,
    output wire [31:0] flash_bus_wdata,
    input  wire        flash_bus_ready,
    input  wire [31:0] flash_bus_rdata,
    input  wire [1:0]  flash_bus_status,

    input  wire        clk_dp,
    input  wire        rst_dp,
    output wire        dp_bus_valid,
    output wire        dp_bus_write,
    output wire [19:0] dp_bus_addr,
    output wire [31:0] dp_bus_wdata,
    input  wire        dp_bus_ready,
    input  wire [31:0] dp_bus_rdata,
    input  wire [1:0]  dp_bus_status,

    input  wire        clk_upd,
    input  wire        rst_upd,
    output wire        upd_bus_valid,
    output wire        upd_bus_write,
    output wire [19:0] upd_bus_addr,
    output wire [31:0] upd_bus_wdata,
    input  wire        upd_bus_ready,
    input  wire [31:0] upd_bus_rdata,
    input  wire [1:0]  upd_bus_status,

    input  wire        clk_rx_a,
    input  wire        rst_rx_a,
    output wire        rx_a_bus_valid,
    output wire        rx_a_bus_write,
    output wire [19:0] rx_a_bus_addr,
    output wire [31:0] rx_a_bus_wdata,
    input  wire        rx_a_bus_ready,
    input  wire [31:0] rx_a_bus_rdata,
    input  wire [1:0]  rx_a_bus_status,

    input  wire        clk_rx_b,
    input  wire        rst_rx_b,
    output wire        rx_b_bus_valid,
    output wire        rx_b_bus_write,
    output wire [19:0] rx_b_bus_addr,
    output wire [31:0] rx_b_bus_wdata,
    input  wire        rx_b_bus_ready,
    input  wire [31:0] rx_b_bus_rdata,
    input  wire [1:0]  rx_b_bus_status,

    input  wire        clk_tx,
    input  wire        rst_tx,
    output wire        tx_bus_valid,
    output wire        tx_bus_write,
    output wire [19:0] tx_bus_addr,
    output wire [31:0] tx_bus_wdata,
    input  wire        tx_bus_ready,
    input  wire [31:0] tx_bus_rdata,
    input  wire [1:0]  tx_bus_status
);

    // RECEIVE
    wire        fifo_write, fifo_full, fifo_wr_hold;
    wire [33:0] fifo_wr_data;
    wire [10:0] fifo_wr_level;
    wire        fifo_read, fifo_empty, fifo_rd_hold;
    wire [33:0] fifo_rd_data;

    eth_mac_rx #(.ADDR(10)) mac_rx (
        .clk(clk_rgmii_rx), .rst(rst_rgmii_rx),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .fifo_write(fifo_write), .fifo_data(fifo_wr_data),
        .fifo_full(fifo_full), .fifo_level(fifo_wr_level), .fifo_hold(fifo_wr_hold));

    cdc_fifo #(.WIDTH(34), .ADDR(10)) rx_fifo (
        .wr_clk(clk_rgmii_rx), .wr_rst(rst_rgmii_rx),
        .wr_en(fifo_write), .wr_data(fifo_wr_data),
        .wr_full(fifo_full), .wr_level(fifo_wr_level), .wr_hold(fifo_wr_hold),
        .rd_clk(clk_eth), .rd_rst(rst_eth),
        .rd_en(fifo_read), .rd_data(fifo_rd_data),
        // verilator lint_off PINCONNECTEMPTY
        // The parser reads word by word and needs no level.
        .rd_empty(fifo_empty), .rd_level(), .rd_hold(fifo_rd_hold));
        // verilator lint_on PINCONNECTEMPTY

    wire [47:0] local_mac, frame_mac, peer_mac;
    wire [31:0] local_ip, frame_ip, peer_ip;
    wire [15:0] peer_port, req_seq, req_length;
    wire [7:0]  req_opcode, req_count;
    wire [23:0] req_address;
    wire        req_magic_ok, arp_start, udp_start, engine_done;
    wire        buf_write;
    wire [6:0]  buf_index;
    wire [31:0] buf_data;
    wire        count_good, count_checksum;
    wire [8:0]  count_drop;

    eth_rx_parse parse (
        .clk(clk_eth), .rst(rst_eth),
        .fifo_data(fifo_rd_data), .fifo_empty(fifo_empty), .fifo_hold(fifo_rd_hold),
        .fifo_read(fifo_read),
        .local_mac(local_mac), .local_ip(local_ip),
        .arp_start(arp_start), .udp_start(udp_start), .engine_done(engine_done),
        .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
        .req_magic_ok(req_magic_ok), .req_seq(req_seq), .req_opcode(req_opcode),
        .req_count(req_count), .req_address(req_address), .req_length(req_length),
        .buf_write(buf_write), .buf_index(buf_index), .buf_data(buf_data),
        .count_good(count_good), .count_drop(count_drop), .count_checksum(count_checksum));

    // REQUEST ENGINE
    wire        reg_valid, reg_write, reg_answer;
    wire [23:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;
    wire [1:0]  reg_status;
    wire        tx_start, tx_arp, tx_done;
    wire [15:0] resp_seq;
    wire [7:0]  resp_opcode, resp_count, resp_words;
    wire [1:0]  resp_status;
    wire [23:0] resp_address;
    wire [6:0]  resp_index;
    wire [31:0] resp_data;
    wire        count_served, count_error;

    eth_host host (
        .clk(clk_eth), .rst(rst_eth),
        .arp_start(arp_start), .udp_start(udp_start), .engine_done(engine_done),
        .req_magic_ok(req_magic_ok), .req_seq(req_seq), .req_opcode(req_opcode),
        .req_count(req_count), .req_address(req_address), .req_length(req_length),
        .buf_write(buf_write), .buf_index(buf_index), .buf_data(buf_data),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_answer(reg_answer), .reg_status(reg_status),
        .reg_rdata(reg_rdata),
        .local_mac(local_mac), .local_ip(local_ip),
        .frame_mac(frame_mac), .frame_ip(frame_ip),
        .tx_start(tx_start), .tx_arp(tx_arp), .tx_done(tx_done),
        .resp_seq(resp_seq), .resp_opcode(resp_opcode), .resp_count(resp_count),
        .resp_status(resp_status), .resp_address(resp_address), .resp_words(resp_words),
        .resp_index(resp_index), .resp_data(resp_data),
        .count_served(count_served), .count_error(count_error));

    // TRANSMIT
    wire [10:0] frame_length, fetch_index;
    wire [7:0]  fetch_data;

    eth_tx_frame frame (
        .clk(clk_eth), .arp(tx_arp),
        .src_mac(frame_mac), .src_ip(frame_ip),
        .dst_mac(peer_mac), .dst_ip(peer_ip), .dst_port(peer_port),
        .resp_seq(resp_seq), .resp_opcode(resp_opcode), .resp_count(resp_count),
        .resp_status(resp_status), .resp_address(resp_address), .resp_words(resp_words),
        .length(frame_length), .fetch_index(fetch_index), .fetch_data(fetch_data),
        .resp_index(resp_index), .resp_data(resp_data));

    eth_mac_tx mac_tx (
        .clk(clk_eth), .rst(rst_eth),
        .start(tx_start), .length(frame_length),
        .fetch_index(fetch_index), .fetch_data(fetch_data), .done(tx_done),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er));

    // REGISTER BUS
    wire [5:0]   port_valid, port_answer;
    wire         port_write, port_expired;
    wire [19:0]  port_addr;
    wire [31:0]  port_wdata;
    wire [11:0]  port_status;
    wire [191:0] port_rdata;

    reg_master #(.TIMEOUT(TIMEOUT)) master (
        .clk(clk_eth), .rst(rst_eth),
        .req_valid(reg_valid), .req_write(reg_write), .req_addr(reg_addr),
        .req_wdata(reg_wdata), .ans_valid(reg_answer), .ans_status(reg_status),
        .ans_rdata(reg_rdata),
        .port_valid(port_valid), .port_write(port_write), .port_addr(port_addr),
        .port_wdata(port_wdata), .port_expired(port_expired),
        .port_answer(port_answer), .port_status(port_status),
        .port_rdata(port_rdata));

    // GLOBAL REGISTERS AND MDIO
    // Domain 0 from 0x000100 to 0x0001FF goes to the flash port. The answer
    // is picked by the held address rather than ORed, so that an open flash
    // bus in a unit testbench cannot reach the global registers' answers.
    wire [4:0]  reset_levels;
    wire        mdio_start, mdio_read, mdio_busy;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_wdata, mdio_rdata;
    wire        flash_range = port_addr[19:8] == 12'h001;
    wire        regs_ready;
    wire [31:0] regs_rdata;
    wire [1:0]  regs_status;

    assign flash_bus_valid  = port_valid[0] & flash_range;
    assign flash_bus_write  = port_write;
    assign flash_bus_addr   = port_addr;
    assign flash_bus_wdata  = port_wdata;
    assign port_answer[0]   = flash_range ? flash_bus_ready : regs_ready;
    assign port_rdata[31:0] = flash_range ? flash_bus_rdata : regs_rdata;
    assign port_status[1:0] = flash_range ? flash_bus_status : regs_status;

    cdc_sync #(.WIDTH(5)) sync_resets (.clk(clk_eth), .d(domain_in_reset), .q(reset_levels));

    eth_regs #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) regs (
        .clk(clk_eth), .rst(rst_eth),
        .bus_valid(port_valid[0] & ~flash_range), .bus_write(port_write), .bus_addr(port_addr),
        .bus_wdata(port_wdata), .bus_ready(regs_ready), .bus_rdata(regs_rdata),
        .bus_status(regs_status),
        .lock({link_b_lock, link_a_lock, pll_b_lock, pll_a_lock}),
        .domain_in_reset(reset_levels), .soft_reset(soft_reset), .phy_reset_n(phy_reset_n),
        .local_mac(local_mac), .local_ip(local_ip),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_wdata(mdio_wdata),
        .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata),
        .count_good(count_good), .count_drop(count_drop),
        .count_served(count_served), .count_error(count_error),
        .count_checksum(count_checksum));

    eth_mdio mdio (
        .clk(clk_eth), .rst(rst_eth),
        .start(mdio_start), .read(mdio_read), .phy_address(mdio_phy), .register_address(mdio_register),
        .wdata(mdio_wdata), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i));

    // DOMAIN CROSSINGS
    reg_xing xing_dp (
        .src_clk(clk_eth), .src_rst(rst_eth), .req_expired(port_expired),
        .dst_requested(domain_request[0]),
        .req_valid(port_valid[1]), .req_write(port_write), .req_addr(port_addr),
        .req_wdata(port_wdata), .ans_valid(port_answer[1]), .ans_status(port_status[3:2]),
        .ans_rdata(port_rdata[63:32]),
        .dst_clk(clk_dp), .dst_rst(rst_dp),
        .bus_valid(dp_bus_valid), .bus_write(dp_bus_write), .bus_addr(dp_bus_addr),
        .bus_wdata(dp_bus_wdata), .bus_ready(dp_bus_ready), .bus_rdata(dp_bus_rdata),
        .bus_status(dp_bus_status));

    reg_xing xing_upd (
        .src_clk(clk_eth), .src_rst(rst_eth), .req_expired(port_expired),
        .dst_requested(domain_request[1]),
        .req_valid(port_valid[2]), .req_write(port_write), .req_addr(port_addr),
        .req_wdata(port_wdata), .ans_valid(port_answer[2]), .ans_status(port_status[5:4]),
        .ans_rdata(port_rdata[95:64]),
        .dst_clk(clk_upd), .dst_rst(rst_upd),
        .bus_valid(upd_bus_valid), .bus_write(upd_bus_write), .bus_addr(upd_bus_addr),
        .bus_wdata(upd_bus_wdata), .bus_ready(upd_bus_ready), .bus_rdata(upd_bus_rdata),
        .bus_status(upd_bus_status));

    reg_xing xing_rx_a (
        .src_clk(clk_eth), .src_rst(rst_eth), .req_expired(port_expired),
        .dst_requested(domain_request[2]),
        .req_valid(port_valid[3]), .req_write(port_write), .req_addr(port_addr),
        .req_wdata(port_wdata), .ans_valid(port_answer[3]), .ans_status(port_status[7:6]),
        .ans_rdata(port_rdata[127:96]),
        .dst_clk(clk_rx_a), .dst_rst(rst_rx_a),
        .bus_valid(rx_a_bus_valid), .bus_write(rx_a_bus_write), .bus_addr(rx_a_bus_addr),
        .bus_wdata(rx_a_bus_wdata), .bus_ready(rx_a_bus_ready), .bus_rdata(rx_a_bus_rdata),
        .bus_status(rx_a_bus_status));

    reg_xing xing_rx_b (
        .src_clk(clk_eth), .src_rst(rst_eth), .req_expired(port_expired),
        .dst_requested(domain_request[3]),
        .req_valid(port_valid[4]), .req_write(port_write), .req_addr(port_addr),
        .req_wdata(port_wdata), .ans_valid(port_answer[4]), .ans_status(port_status[9:8]),
        .ans_rdata(port_rdata[159:128]),
        .dst_clk(clk_rx_b), .dst_rst(rst_rx_b),
        .bus_valid(rx_b_bus_valid), .bus_write(rx_b_bus_write), .bus_addr(rx_b_bus_addr),
        .bus_wdata(rx_b_bus_wdata), .bus_ready(rx_b_bus_ready), .bus_rdata(rx_b_bus_rdata),
        .bus_status(rx_b_bus_status));

    reg_xing xing_tx (
        .src_clk(clk_eth), .src_rst(rst_eth), .req_expired(port_expired),
        .dst_requested(domain_request[4]),
        .req_valid(port_valid[5]), .req_write(port_write), .req_addr(port_addr),
        .req_wdata(port_wdata), .ans_valid(port_answer[5]), .ans_status(port_status[11:10]),
        .ans_rdata(port_rdata[191:160]),
        .dst_clk(clk_tx), .dst_rst(rst_tx),
        .bus_valid(tx_bus_valid), .bus_write(tx_bus_write), .bus_addr(tx_bus_addr),
        .bus_wdata(tx_bus_wdata), .bus_ready(tx_bus_ready), .bus_rdata(tx_bus_rdata),
        .bus_status(tx_bus_status));

endmodule

`default_nettype wire
