// Register master that sends each access to the domain named by address bits 23:20.
`timescale 1ns / 1ps
`default_nettype none

module reg_master #(
    parameter TIMEOUT = 4096
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         req_valid,
    input  wire         req_write,
    input  wire [23:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg          ans_valid = 1'b0,
    output reg  [1:0]   ans_status = 2'd0,
    output reg  [31:0]  ans_rdata = 32'd0,

    output reg  [5:0]   port_valid = 6'd0,   // domain 0 local, 1 to 5 crossings
    output wire         port_write,
    output wire [19:0]  port_addr,
    output wire [31:0]  port_wdata,
    output reg          port_expired = 1'b0, // the access under way has run out of time
    input  wire [5:0]   port_answer,
    input  wire [11:0]  port_status,
    input  wire [191:0] port_rdata
);

    localparam [1:0] ST_NO_REGISTER = 2'd2;

    localparam integer LAST_CYCLE = TIMEOUT - 2;

    // The engine holds the request until the answer, so the ports take it
    // without a copy.
    assign port_write = req_write;
    assign port_addr  = req_addr[19:0];
    assign port_wdata = req_wdata;

    reg [3:0] domain = 4'd0;
    reg       busy = 1'b0;
    reg       missing = 1'b0;

    // TIMEOUT
    // One timer serves every crossing, because only one access is under way.
    // It starts with the port's valid pulse and expiry is registered one
    // count ahead.
    reg [11:0] timer = 12'd0;

    always @(posedge clk) begin
        if (port_valid != 6'd0)
            timer <= 12'd0;
        else
            timer <= timer + 12'd1;
        port_expired <= busy & (port_valid == 6'd0) & (timer == LAST_CYCLE[11:0] - 12'd1);
    end

    integer index;

    always @(posedge clk) begin
        ans_valid  <= 1'b0;
        port_valid <= 6'd0;
        missing    <= 1'b0;

        if (rst) begin
            busy <= 1'b0;
        end else begin
            if (req_valid && !busy) begin
                domain <= req_addr[23:20];
                busy   <= 1'b1;
                if (req_addr[23:20] <= 4'd5)
                    port_valid[req_addr[22:20]] <= 1'b1;
                else
                    missing <= 1'b1;
            end

            if (missing) begin
                ans_valid  <= 1'b1;
                ans_status <= ST_NO_REGISTER;
                ans_rdata  <= 32'd0;
                busy       <= 1'b0;
            end

            for (index = 0; index < 6; index = index + 1) begin
                if (busy && port_answer[index] && domain == index[3:0]) begin
                    ans_valid  <= 1'b1;
                    ans_status <= port_status[2 * index +: 2];
                    ans_rdata  <= port_rdata[32 * index +: 32];
                    busy       <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
