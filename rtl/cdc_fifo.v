// Asynchronous FIFO with Gray pointers and first-word-fall-through read.
`timescale 1ns / 1ps
`default_nettype none

module cdc_fifo #(
    parameter WIDTH = 36,
    parameter ADDR  = 10
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [ADDR:0]    wr_level,
    output wire             wr_hold,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire [ADDR:0]    rd_level,
    output wire             rd_hold
);

    function [ADDR:0] to_gray(input [ADDR:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR:0] from_gray(input [ADDR:0] gray);
        integer bit_index;
        begin
            from_gray[ADDR] = gray[ADDR];
            for (bit_index = ADDR - 1; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    reg [WIDTH-1:0] storage [0:(1 << ADDR) - 1];

    // RESET AS A UNIT
    wire wr_request, wr_hold_local, wr_clear;
    wire rd_request, rd_hold_local, rd_clear;
    wire [1:0] rd_state_at_wr, wr_state_at_rd;

    cdc_sync #(.WIDTH(2)) sync_rd_state (
        .clk(wr_clk), .d({rd_request, rd_hold_local}), .q(rd_state_at_wr));
    cdc_sync #(.WIDTH(2)) sync_wr_state (
        .clk(rd_clk), .d({wr_request, wr_hold_local}), .q(wr_state_at_rd));

    cdc_unit_reset wr_unit (
        .clk(wr_clk), .rst(wr_rst),
        .peer_request(rd_state_at_wr[1]), .peer_hold(rd_state_at_wr[0]),
        .request(wr_request), .hold(wr_hold_local), .clear(wr_clear));

    cdc_unit_reset rd_unit (
        .clk(rd_clk), .rst(rd_rst),
        .peer_request(wr_state_at_rd[1]), .peer_hold(wr_state_at_rd[0]),
        .request(rd_request), .hold(rd_hold_local), .clear(rd_clear));

    assign wr_hold = wr_hold_local;
    assign rd_hold = rd_hold_local;

    // WRITE SIDE
    reg  [ADDR:0] wr_binary = {(ADDR + 1){1'b0}};
    reg  [ADDR:0] wr_gray = {(ADDR + 1){1'b0}};
    wire [ADDR:0] rd_gray_at_wr;
    reg  [ADDR:0] rd_binary_at_wr = {(ADDR + 1){1'b0}};
    wire [ADDR:0] wr_used = wr_binary - rd_binary_at_wr;
    wire          wr_push = wr_en & ~wr_full;

    // The local reset also blocks the first cycle, before hold has risen.
    assign wr_full  = wr_rst | wr_hold_local | (wr_used[ADDR] == 1'b1);
    assign wr_level = wr_used;

    always @(posedge wr_clk) begin
        if (wr_push)
            storage[wr_binary[ADDR-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_binary <= {(ADDR + 1){1'b0}};
            wr_gray   <= {(ADDR + 1){1'b0}};
        end else if (wr_push) begin
            wr_binary <= wr_binary + 1'b1;
            wr_gray   <= to_gray(wr_binary + 1'b1);
        end
    end

    // READ SIDE
    reg  [ADDR:0]    rd_binary = {(ADDR + 1){1'b0}};
    reg  [ADDR:0]    rd_gray = {(ADDR + 1){1'b0}};
    reg  [WIDTH-1:0] head = {WIDTH{1'b0}};
    reg              head_valid = 1'b0;
    wire [ADDR:0]    wr_gray_at_rd;
    reg  [ADDR:0]    wr_binary_at_rd = {(ADDR + 1){1'b0}};
    wire [ADDR:0]    rd_stored = wr_binary_at_rd - rd_binary;
    // The read side blocks on the registered hold only. Its own reset must
    // stay off the fetch and RAM enable paths, which cross the die for a
    // FIFO between distant units, and a word popped in the first reset
    // cycle goes to logic that is in reset itself.
    wire             rd_block = rd_hold_local;
    wire             rd_pop = rd_en & head_valid & ~rd_block;
    wire             rd_fetch = ~rd_block & (wr_binary_at_rd != rd_binary)
                                & (~head_valid | rd_pop);

    assign rd_data  = head;
    assign rd_empty = ~head_valid | rd_block;
    assign rd_level = rd_stored + {{ADDR{1'b0}}, head_valid};

    always @(posedge rd_clk) begin
        if (rd_fetch)
            head <= storage[rd_binary[ADDR-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary  <= {(ADDR + 1){1'b0}};
            rd_gray    <= {(ADDR + 1){1'b0}};
        end else if (rd_fetch) begin
            rd_binary <= rd_binary + 1'b1;
            rd_gray   <= to_gray(rd_binary + 1'b1);
        end

        if (rd_block)
            head_valid <= 1'b0;
        else if (rd_fetch)
            head_valid <= 1'b1;
        else if (rd_pop)
            head_valid <= 1'b0;
    end

    // POINTER CROSSING
    // The Gray decode is registered to keep it off the RAM enable paths. The
    // level seen on either side is one cycle more pessimistic for it.
    always @(posedge wr_clk)
        rd_binary_at_wr <= from_gray(rd_gray_at_wr);

    always @(posedge rd_clk)
        wr_binary_at_rd <= from_gray(wr_gray_at_rd);

    cdc_sync #(.WIDTH(ADDR + 1)) sync_rd_gray (
        .clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));
    cdc_sync #(.WIDTH(ADDR + 1)) sync_wr_gray (
        .clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

endmodule

`default_nettype wire
