// Host request engine that runs one request at a time and keeps the last response.
`timescale 1ns / 1ps
`default_nettype none

module eth_host (
    input  wire        clk,
    input  wire        rst,

    input  wire        arp_start,
    input  wire        udp_start,
    output reg         engine_done = 1'b0,
    input  wire        req_magic_ok,
    input  wire [15:0] req_seq,
    input  wire [7:0]  req_opcode,
    input  wire [7:0]  req_count,
    input  wire [23:0] req_address,
    input  wire [15:0] req_length,

    input  wire        buf_write,
    input  wire [6:0]  buf_index,
    input  wire [31:0] buf_data,

    output reg         reg_valid = 1'b0,
    output reg         reg_write = 1'b0,
    output reg  [23:0] reg_addr = 24'd0,
    output reg  [31:0] reg_wdata = 32'd0,
    input  wire        reg_answer,
    input  wire [1:0]  reg_status,
    input  wire [31:0] reg_rdata,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    output reg  [47:0] frame_mac = 48'd0,
    output reg  [31:0] frame_ip = 32'd0,

    output reg         tx_start = 1'b0,
    output reg         tx_arp = 1'b0,
    input  wire        tx_done,
    output reg  [15:0] resp_seq = 16'd0,
    output reg  [7:0]  resp_opcode = 8'd0,
    output reg  [7:0]  resp_count = 8'd0,
    output reg  [1:0]  resp_status = 2'd0,
    output reg  [23:0] resp_address = 24'd0,
    output reg  [7:0]  resp_words = 8'd0,
    input  wire [6:0]  resp_index,
    output reg  [31:0] resp_data = 32'd0,

    output reg         count_served = 1'b0,
    output reg         count_error = 1'b0
);

    localparam [7:0] OP_READ  = 8'd1,
                     OP_WRITE = 8'd2;

    localparam [1:0] ST_GOOD = 2'd0,
                     ST_BAD  = 2'd1;

    localparam [2:0] S_IDLE  = 3'd0,
                     S_CHECK = 3'd1,
                     S_FETCH = 3'd2,
                     S_ISSUE = 3'd3,
                     S_WAIT  = 3'd4,
                     S_SEND  = 3'd5,
                     S_TX    = 3'd6;

    reg [2:0] state = S_IDLE;

    // MEMORIES
    // The parser never writes a request word while the engine reads, and
    // the engine never writes a response word while it is sent, so both
    // memories are marked free of read-write collisions. Otherwise the
    // collision logic costs about 70 flip-flops each.
    (* no_rw_check *) reg [31:0] request_words [0:127];
    (* no_rw_check *) reg [31:0] response_words [0:127];
    reg [31:0] request_q = 32'd0;
    reg [7:0]  index = 8'd0;

    always @(posedge clk) begin
        if (buf_write && !rst)
            request_words[buf_index] <= buf_data;
        request_q <= request_words[index[6:0]];
    end

    always @(posedge clk) begin
        if (reg_answer && state == S_WAIT && !reg_write && reg_status == ST_GOOD && !rst)
            response_words[index[6:0]] <= reg_rdata;
        resp_data <= response_words[resp_index];
    end

    // LAST RESPONSE
    reg        last_valid = 1'b0;
    reg [15:0] last_seq = 16'd0;
    reg [7:0]  last_opcode = 8'd0;
    reg [7:0]  last_count = 8'd0;
    reg [1:0]  last_status = 2'd0;
    reg [23:0] last_address = 24'd0;

    // REQUEST CHECKS
    // The parser holds its fields from the end of the frame, so the checks
    // are registered and settled by the time S_CHECK reads them.
    wire        replay_now = last_valid & (req_seq == last_seq);
    wire        count_ok = (req_count != 8'd0) && (req_count <= 8'd128);
    wire [15:0] write_length = {6'd0, req_count, 2'd0} + 16'd12;
    wire        read_ok = (req_opcode == OP_READ) && (req_length == 16'd12);
    wire        write_ok = (req_opcode == OP_WRITE) && (req_length == write_length);
    reg         truncated = 1'b0;
    reg         replay = 1'b0;
    reg         request_ok = 1'b0;

    // The index settles in S_FETCH, well before the answer that reads last_word.
    reg         last_word = 1'b0;

    always @(posedge clk) begin
        truncated  <= (req_length < 16'd12);
        replay     <= replay_now;
        request_ok <= count_ok & (read_ok | write_ok);
        last_word  <= (index + 8'd1 == req_count);
    end

    // ENGINE
    task finish;
        input [7:0] count;
        input [1:0] status;
        begin
            resp_count   <= count;
            resp_status  <= status;
            resp_words   <= (resp_opcode == OP_READ) ? count : 8'd0;
            last_valid   <= 1'b1;
            last_seq     <= resp_seq;
            last_opcode  <= resp_opcode;
            last_count   <= count;
            last_status  <= status;
            last_address <= resp_address;
            state        <= S_SEND;
        end
    endtask

    always @(posedge clk) begin
        engine_done  <= 1'b0;
        reg_valid    <= 1'b0;
        tx_start     <= 1'b0;
        count_served <= 1'b0;
        count_error  <= 1'b0;

        if (rst) begin
            state      <= S_IDLE;
            last_valid <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    // The response leaves from the address the request was sent to.
                    frame_mac <= local_mac;
                    frame_ip  <= local_ip;
                    tx_arp    <= arp_start;
                    if (arp_start)
                        state <= S_SEND;
                    else if (udp_start)
                        state <= S_CHECK;
                end

                S_CHECK: begin
                    index        <= 8'd0;
                    reg_addr     <= req_address;
                    reg_write    <= (req_opcode == OP_WRITE);
                    resp_seq     <= req_seq;
                    resp_opcode  <= req_opcode;
                    resp_address <= req_address;
                    resp_count   <= 8'd0;
                    resp_status  <= ST_BAD;
                    resp_words   <= 8'd0;
                    if (!req_magic_ok || truncated) begin
                        // Not stored, so a mangled sequence number never
                        // turns a later request into a replay.
                        state <= S_SEND;
                    end else if (replay) begin
                        resp_seq     <= last_seq;
                        resp_opcode  <= last_opcode;
                        resp_count   <= last_count;
                        resp_status  <= last_status;
                        resp_address <= last_address;
                        resp_words   <= (last_opcode == OP_READ) ? last_count : 8'd0;
                        state        <= S_SEND;
                    end else if (!request_ok) begin
                        last_valid   <= 1'b1;
                        last_seq     <= req_seq;
                        last_opcode  <= req_opcode;
                        last_count   <= 8'd0;
                        last_status  <= ST_BAD;
                        last_address <= req_address;
                        state        <= S_SEND;
                    end else begin
                        state <= S_FETCH;
                    end
                end

                S_FETCH:
                    state <= S_ISSUE;

                S_ISSUE: begin
                    reg_valid <= 1'b1;
                    reg_wdata <= request_q;
                    state     <= S_WAIT;
                end

                S_WAIT:
                    if (reg_answer) begin
                        if (reg_status != ST_GOOD)
                            finish(index, reg_status);
                        else if (last_word)
                            finish(req_count, ST_GOOD);
                        else begin
                            index    <= index + 8'd1;
                            reg_addr <= reg_addr + 24'd1;
                            state    <= S_FETCH;
                        end
                    end

                S_SEND: begin
                    tx_start <= 1'b1;
                    state    <= S_TX;
                end

                default:
                    if (tx_done) begin
                        engine_done  <= 1'b1;
                        count_served <= ~tx_arp;
                        count_error  <= ~tx_arp & (resp_status != ST_GOOD);
                        state        <= S_IDLE;
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
