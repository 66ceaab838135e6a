// Register bus crossing from clk_eth to one destination domain, with its timeout.
`timescale 1ns / 1ps
`default_nettype none

module reg_xing (
    input  wire        src_clk,
    input  wire        src_rst,
    input  wire        req_valid,
    input  wire        req_expired,      // from the master's shared timer
    input  wire        dst_requested,    // clk_eth, the destination's reset is requested
    input  wire        req_write,
    input  wire [19:0] req_addr,
    input  wire [31:0] req_wdata,
    output reg         ans_valid = 1'b0,
    output wire [1:0]  ans_status,
    output wire [31:0] ans_rdata,

    input  wire        dst_clk,
    input  wire        dst_rst,
    output wire        bus_valid,
    output wire        bus_write,
    output wire [19:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_ready,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_status
);

    localparam [1:0] ST_TIMEOUT = 2'd3;

    localparam [1:0] S_IDLE  = 2'd0,
                     S_READY = 2'd1,
                     S_WAIT  = 2'd2;

    // The master holds the request until the answer, so it feeds the
    // crossing without a copy. The answer is read from the crossing's own
    // result register, which holds until the next access.
    wire        src_ready, src_done, src_hold, src_valid;
    wire [33:0] src_result;
    wire [52:0] dst_data;

    cdc_handshake #(.REQ_WIDTH(53), .ACK_WIDTH(34)) handshake (
        .src_clk(src_clk), .src_rst(src_rst),
        .src_valid(src_valid), .src_data({req_write, req_addr, req_wdata}),
        .src_ready(src_ready), .src_done(src_done),
        .src_result(src_result), .src_hold(src_hold),
        .dst_clk(dst_clk), .dst_rst(dst_rst),
        .dst_valid(bus_valid), .dst_data(dst_data),
        .dst_done(bus_ready), .dst_result({bus_status, bus_rdata}),
        // verilator lint_off PINCONNECTEMPTY
        // The crossing only raises dst_valid outside hold.
        .dst_hold());
        // verilator lint_on PINCONNECTEMPTY

    assign {bus_write, bus_addr, bus_wdata} = dst_data;

    // SOURCE SIDE
    reg  [1:0]  state = S_IDLE;
    reg         stale = 1'b0;      // an abandoned access still owns the crossing
    reg         timed_out = 1'b0;
    wire        expired = req_expired & (state != S_IDLE);

    assign ans_status = timed_out ? ST_TIMEOUT : src_result[33:32];
    assign ans_rdata  = src_result[31:0];

    // A waiting access is launched in the same cycle the crossing shows
    // ready, so it reaches the destination as early as the handshake allows
    // after a reset. It also waits while the destination's reset is
    // requested, because a domain without a clock cannot raise its hold and
    // the request would be cut when the clock returns.
    assign src_valid = (state == S_READY) & src_ready & ~dst_requested & ~expired;

    // Read data is left as it was on an error answer, because the engine
    // only keeps data of good words.

    always @(posedge src_clk) begin
        ans_valid <= 1'b0;

        if (src_rst) begin
            state <= S_IDLE;
            stale <= 1'b0;
        end else begin
            if (src_done | src_hold)
                stale <= 1'b0;

            case (state)
                S_IDLE:
                    if (req_valid) begin
                        if (stale) begin
                            ans_valid <= 1'b1;
                            timed_out <= 1'b1;
                        end else begin
                            state <= S_READY;
                        end
                    end

                // A crossing in hold is waited for, so an access in the first
                // cycles after a destination reset still goes through.
                S_READY: begin
                    if (expired) begin
                        ans_valid <= 1'b1;
                        timed_out <= 1'b1;
                        state     <= S_IDLE;
                    end else if (src_valid) begin
                        state <= S_WAIT;
                    end
                end

                default: begin
                    if (src_done) begin
                        ans_valid <= 1'b1;
                        timed_out <= 1'b0;
                        state     <= S_IDLE;
                    end else if (src_hold || expired) begin
                        // A request cut by a reset is dropped unanswered and
                        // never retried, because a write may have landed.
                        ans_valid <= 1'b1;
                        timed_out <= 1'b1;
                        stale     <= expired & ~src_hold;
                        state     <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
