// Global registers of the clk_eth domain.
`timescale 1ns / 1ps
`default_nettype none

module eth_regs #(
    parameter PHY_RESET_CYCLES = 2097152
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ready = 1'b0,
    output reg  [31:0] bus_rdata = 32'd0,
    output reg  [1:0]  bus_status = 2'd0,

    input  wire [3:0]  lock,              // PLL A, PLL B, link A, link B
    input  wire [4:0]  domain_in_reset,   // already in clk_eth
    output reg  [4:0]  soft_reset = 5'd0,
    output reg         phy_reset_n = 1'b0,

    output reg  [47:0] local_mac = 48'h0200_5752_5353,
    output reg  [31:0] local_ip = 32'hC0A8_0132,

    output reg         mdio_start = 1'b0,
    output reg         mdio_read = 1'b0,
    output reg  [4:0]  mdio_phy = 5'd0,
    output reg  [4:0]  mdio_register = 5'd0,
    output reg  [15:0] mdio_wdata = 16'd0,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_rdata,

    input  wire        count_good,
    input  wire [8:0]  count_drop,
    input  wire        count_served,
    input  wire        count_error,
    input  wire        count_checksum
);

    localparam [31:0] IDENTITY = 32'h5753_5253;
    localparam [31:0] VERSION  = 32'h0001_0000;

    // PHY RESET
    // A PHY held in reset cuts off the only path to this register, so the
    // bit clears itself PHY_RESET_CYCLES after it was set, at power-up too.
    localparam [21:0] PHY_HOLD = PHY_RESET_CYCLES - 1;

    reg        phy_reset = 1'b1;
    reg [21:0] phy_timer = 22'd0;

    // SOFT RESETS
    // Each pulse timer counts 1,024 cycles and rests with bit 10 set, which
    // is also the inverted pulse. A write of 1 restarts a running pulse.
    reg [4:0]  soft_hold = 5'd0;
    reg [10:0] pulse_timer [0:4];
    reg [4:0]  pulse = 5'd0;

    integer domain;

    initial
        for (domain = 0; domain < 5; domain = domain + 1)
            pulse_timer[domain] = 11'd1024;

    // COUNTERS
    reg [31:0] frames_good = 32'd0;
    reg [31:0] frames_dropped = 32'd0;
    reg [31:0] requests_served = 32'd0;
    reg [31:0] requests_failed = 32'd0;
    reg [31:0] checksum_drops = 32'd0;
    reg        mdio_write = 1'b0;

    function [31:0] saturate_add;
        input [31:0] value;
        input [8:0]  amount;
        reg   [32:0] total;
        begin
            total        = {1'b0, value} + {24'd0, amount};
            saturate_add = total[32] ? 32'hFFFFFFFF : total[31:0];
        end
    endfunction

    // DECODE
    // The address is decoded one cycle ahead so that the read is a shallow
    // AND-OR. The master holds the request until the answer.
    localparam R_IDENTITY = 0,  R_VERSION = 1,  R_SOFT_RESET = 2, R_STATUS = 3,
               R_MDIO_COMMAND = 4, R_MDIO_RESULT = 5, R_PHY_RESET = 6,
               R_GOOD = 7, R_DROPPED = 8, R_SERVED = 9, R_FAILED = 10,
               R_MAC_HIGH = 11, R_MAC_LOW = 12, R_IP = 13, R_PULSE = 14,
               R_CHECKSUM = 15, REGISTERS = 16;

    reg [REGISTERS-1:0] select = {REGISTERS{1'b0}};
    reg                 access = 1'b0;

    always @(posedge clk) begin
        access <= bus_valid & ~rst;
        select <= {REGISTERS{1'b0}};
        case (bus_addr)
            20'h00000: select[R_IDENTITY]     <= 1'b1;
            20'h00001: select[R_VERSION]      <= 1'b1;
            20'h00002: select[R_SOFT_RESET]   <= 1'b1;
            20'h00003: select[R_STATUS]       <= 1'b1;
            20'h00004: select[R_MDIO_COMMAND] <= 1'b1;
            20'h00005: select[R_MDIO_RESULT]  <= 1'b1;
            20'h00006: select[R_PHY_RESET]    <= 1'b1;
            20'h00007: select[R_PULSE]        <= 1'b1;
            20'h00010: select[R_GOOD]         <= 1'b1;
            20'h00011: select[R_DROPPED]      <= 1'b1;
            20'h00012: select[R_SERVED]       <= 1'b1;
            20'h00013: select[R_FAILED]       <= 1'b1;
            20'h00014: select[R_CHECKSUM]     <= 1'b1;
            20'h00020: select[R_MAC_HIGH]     <= 1'b1;
            20'h00021: select[R_MAC_LOW]      <= 1'b1;
            20'h00022: select[R_IP]           <= 1'b1;
            default: ;
        endcase
    end

    // WRITE
    wire write = access & bus_write;

    always @(posedge clk) begin
        mdio_start <= 1'b0;

        if (rst) begin
            soft_hold       <= 5'd0;
            phy_reset       <= 1'b1;
            phy_timer       <= 22'd0;
            local_mac       <= 48'h0200_5752_5353;
            local_ip        <= 32'hC0A8_0132;
            mdio_write      <= 1'b0;
            mdio_read       <= 1'b0;
            mdio_phy        <= 5'd0;
            mdio_register   <= 5'd0;
            mdio_wdata      <= 16'd0;
            frames_good     <= 32'd0;
            frames_dropped  <= 32'd0;
            requests_served <= 32'd0;
            requests_failed <= 32'd0;
            checksum_drops  <= 32'd0;
        end else begin
            if (phy_reset) begin
                phy_timer <= phy_timer + 22'd1;
                if (phy_timer == PHY_HOLD) begin
                    phy_reset <= 1'b0;
                    phy_timer <= 22'd0;
                end
            end

            frames_good     <= saturate_add(frames_good, {8'd0, count_good});
            frames_dropped  <= saturate_add(frames_dropped, count_drop);
            requests_served <= saturate_add(requests_served, {8'd0, count_served});
            requests_failed <= saturate_add(requests_failed, {8'd0, count_error});
            checksum_drops  <= saturate_add(checksum_drops, {8'd0, count_checksum});

            if (write) begin
                if (select[R_SOFT_RESET])
                    soft_hold <= bus_wdata[4:0];
                if (select[R_MDIO_COMMAND] && !mdio_busy) begin
                    mdio_write    <= bus_wdata[27];
                    mdio_phy      <= bus_wdata[25:21];
                    mdio_register <= bus_wdata[20:16];
                    mdio_wdata    <= bus_wdata[15:0];
                    mdio_read     <= bus_wdata[26];
                    mdio_start    <= bus_wdata[26] | bus_wdata[27];
                end
                if (select[R_PHY_RESET]) begin
                    phy_reset <= bus_wdata[0];
                    phy_timer <= 22'd0;
                end
                if (select[R_GOOD])
                    frames_good <= 32'd0;
                if (select[R_DROPPED])
                    frames_dropped <= 32'd0;
                if (select[R_SERVED])
                    requests_served <= 32'd0;
                if (select[R_FAILED])
                    requests_failed <= 32'd0;
                if (select[R_CHECKSUM])
                    checksum_drops <= 32'd0;
                if (select[R_MAC_HIGH])
                    local_mac[47:32] <= bus_wdata[15:0];
                if (select[R_MAC_LOW])
                    local_mac[31:0] <= bus_wdata;
                if (select[R_IP])
                    local_ip <= bus_wdata;
            end
        end
    end

    always @(posedge clk) begin
        phy_reset_n <= ~phy_reset & ~rst;
    end

    always @(posedge clk) begin
        for (domain = 0; domain < 5; domain = domain + 1) begin
            if (rst)
                pulse_timer[domain] <= 11'd1024;
            else if (write && select[R_PULSE] && bus_wdata[domain])
                pulse_timer[domain] <= 11'd0;
            else if (!pulse_timer[domain][10])
                pulse_timer[domain] <= pulse_timer[domain] + 11'd1;
            pulse[domain] <= ~pulse_timer[domain][10] & ~rst;
        end
        soft_reset <= (soft_hold | pulse) & ~{5{rst}};
    end

    // READ
    always @(posedge clk) begin
        bus_ready  <= access & ~rst;
        bus_status <= (select == {REGISTERS{1'b0}}) ? 2'd2 : 2'd0;
        bus_rdata  <= ({32{select[R_IDENTITY]}}     & IDENTITY) |
                      ({32{select[R_VERSION]}}      & VERSION) |
                      ({32{select[R_SOFT_RESET]}}   & {27'd0, soft_hold}) |
                      ({32{select[R_STATUS]}}       & {23'd0, domain_in_reset, lock}) |
                      ({32{select[R_MDIO_COMMAND]}} & {4'd0, mdio_write, mdio_read, mdio_phy,
                                                       mdio_register, mdio_wdata}) |
                      ({32{select[R_MDIO_RESULT]}}  & {mdio_busy, 15'd0, mdio_rdata}) |
                      ({32{select[R_PHY_RESET]}}    & {31'd0, phy_reset}) |
                      ({32{select[R_GOOD]}}         & frames_good) |
                      ({32{select[R_DROPPED]}}      & frames_dropped) |
                      ({32{select[R_SERVED]}}       & requests_served) |
                      ({32{select[R_FAILED]}}       & requests_failed) |
                      ({32{select[R_MAC_HIGH]}}     & {16'd0, local_mac[47:32]}) |
                      ({32{select[R_MAC_LOW]}}      & local_mac[31:0]) |
                      ({32{select[R_IP]}}           & local_ip) |
                      ({32{select[R_PULSE]}}        & {27'd0, pulse}) |
                      ({32{select[R_CHECKSUM]}}     & checksum_drops);
    end

endmodule

`default_nettype wire
