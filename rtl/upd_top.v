// Subspace update engine with its dual-clock buffers, handshakes and registers.
`timescale 1ns / 1ps
`default_nettype none

module upd_top #(
    parameter ITERATIONS = 3
) (
    // clk_dp side
    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        upd_in_we,
    input  wire [9:0]  upd_in_addr,
    input  wire [35:0] upd_in_data,
    input  wire        upd_in_commit,
    output wire        upd_busy,
    output reg         upd_result_ready = 1'b0,
    input  wire [7:0]  upd_out_addr,
    output wire [35:0] upd_out_data,
    input  wire        upd_result_release,

    // clk_upd side
    input  wire        clk_upd,
    input  wire        rst_upd,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ready = 1'b0,
    output reg  [31:0] bus_rdata = 32'd0,
    output reg  [1:0]  bus_status = 2'd0
);

    // HANDSHAKES
    wire       in_src_ready, in_src_hold, in_dst_valid, in_dst_hold;
    wire       out_src_ready, out_src_done, out_src_hold, out_dst_valid, out_dst_hold;
    wire       in_commit;
    wire       in_done;
    wire       out_request;
    wire       release_result = upd_result_release & upd_result_ready;
    wire       unused_in_done, unused_in_result, unused_in_data;
    wire       unused_out_result, unused_out_data;

    cdc_handshake #(.REQ_WIDTH(1), .ACK_WIDTH(1)) in_handshake (
        .src_clk(clk_dp), .src_rst(rst_dp), .src_valid(in_commit), .src_data(1'b0),
        .src_ready(in_src_ready), .src_done(unused_in_done), .src_result(unused_in_result),
        .src_hold(in_src_hold),
        .dst_clk(clk_upd), .dst_rst(rst_upd), .dst_valid(in_dst_valid),
        .dst_data(unused_in_data), .dst_done(in_done), .dst_result(1'b0),
        .dst_hold(in_dst_hold));

    cdc_handshake #(.REQ_WIDTH(1), .ACK_WIDTH(1)) out_handshake (
        .src_clk(clk_upd), .src_rst(rst_upd), .src_valid(out_request), .src_data(1'b0),
        .src_ready(out_src_ready), .src_done(out_src_done), .src_result(unused_out_result),
        .src_hold(out_src_hold),
        .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_valid(out_dst_valid),
        .dst_data(unused_out_data), .dst_done(release_result), .dst_result(1'b0),
        .dst_hold(out_dst_hold));

    // CLK_DP OWNERSHIP
    reg in_flight = 1'b0;

    assign upd_busy  = in_flight | ~in_src_ready | upd_result_ready | out_dst_hold;
    assign in_commit = upd_in_commit & ~upd_busy & ~rst_dp;

    always @(posedge clk_dp) begin
        if (rst_dp | in_src_hold | out_dst_hold) begin
            in_flight        <= 1'b0;
            upd_result_ready <= 1'b0;
        end else begin
            if (in_commit)
                in_flight <= 1'b1;
            else if (release_result)
                in_flight <= 1'b0;

            if (out_dst_valid)
                upd_result_ready <= 1'b1;
            else if (release_result)
                upd_result_ready <= 1'b0;
        end
    end

    // BUFFERS
    wire [9:0]  engine_in_address;
    wire [35:0] engine_in_data;
    wire        engine_out_enable;
    wire [8:0]  engine_out_address;
    wire [35:0] engine_out_data;

    upd_buffer #(.WIDTH(36), .DEPTH_BITS(10)) in_buffer (
        .write_clk(clk_dp), .write_enable(upd_in_we & ~upd_busy & ~rst_dp),
        .write_address(upd_in_addr), .write_data(upd_in_data),
        .read_clk(clk_upd), .read_address(engine_in_address), .read_data(engine_in_data));

    upd_buffer #(.WIDTH(36), .DEPTH_BITS(9)) out_buffer (
        .write_clk(clk_upd), .write_enable(engine_out_enable & ~rst_upd),
        .write_address(engine_out_address), .write_data(engine_out_data),
        .read_clk(clk_dp), .read_address({1'b0, upd_out_addr}), .read_data(upd_out_data));

    // CLK_UPD CONTROL
    localparam [1:0] IDLE = 2'd0, RUN = 2'd1, RELEASE = 2'd2;

    reg  [1:0]  state = IDLE;
    reg  [31:0] cycles = 32'd0;
    reg  [31:0] updates_done = 32'd0;
    reg  [31:0] columns_replaced = 32'd0;
    reg  [31:0] last_cycles = 32'd0;
    reg  [31:0] largest_cycles = 32'd0;
    reg         request_pending = 1'b0;
    reg         engine_rst = 1'b1;
    wire        crossing_hold = in_dst_hold | out_src_hold;
    wire        abandon = (state == RUN) & crossing_hold;
    wire        engine_start = (state == IDLE) & (in_dst_valid | request_pending) & ~crossing_hold;
    wire        engine_done;
    wire        engine_replaced;

    // The engine reset is registered to keep the crossing hold off its wide
    // fan-out. The output buffer write is still gated by rst_upd directly.
    always @(posedge clk_upd)
        engine_rst <= rst_upd | abandon;

    // A new request can cross while the last result's release is still on its
    // way back, so it is kept until the engine is idle.
    always @(posedge clk_upd)
        if (rst_upd | crossing_hold | engine_start)
            request_pending <= 1'b0;
        else if (in_dst_valid)
            request_pending <= 1'b1;

    upd_engine #(.ITERATIONS(ITERATIONS)) engine (
        .clk(clk_upd), .rst(engine_rst), .start(engine_start),
        .done(engine_done), .replaced(engine_replaced),
        .in_address(engine_in_address), .in_data(engine_in_data),
        .out_enable(engine_out_enable), .out_address(engine_out_address),
        .out_data(engine_out_data));

    assign in_done     = (state == RUN) & engine_done & ~crossing_hold;
    assign out_request = in_done & out_src_ready;

    always @(posedge clk_upd) begin
        if (rst_upd) begin
            state  <= IDLE;
            cycles <= 32'd0;
        end else begin
            case (state)
                IDLE:
                    if (engine_start) begin
                        state  <= RUN;
                        cycles <= 32'd1;
                    end
                RUN:
                    if (crossing_hold)
                        state <= IDLE;
                    else if (engine_done)
                        state <= out_src_ready ? RELEASE : IDLE;
                    else if (cycles != 32'hFFFFFFFF)
                        cycles <= cycles + 32'd1;
                RELEASE:
                    if (out_src_done | out_src_hold)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    // REGISTERS
    wire clear_updates  = bus_valid & bus_write & (bus_addr == 20'h00010);
    wire clear_replaced = bus_valid & bus_write & (bus_addr == 20'h00011);
    wire clear_last     = bus_valid & bus_write & (bus_addr == 20'h00012);
    wire clear_largest  = bus_valid & bus_write & (bus_addr == 20'h00013);

    always @(posedge clk_upd) begin
        if (rst_upd) begin
            updates_done     <= 32'd0;
            columns_replaced <= 32'd0;
            last_cycles      <= 32'd0;
            largest_cycles   <= 32'd0;
        end else begin
            if (clear_updates)
                updates_done <= 32'd0;
            else if (out_request & (updates_done != 32'hFFFFFFFF))
                updates_done <= updates_done + 32'd1;

            if (clear_replaced)
                columns_replaced <= 32'd0;
            else if (engine_replaced & (columns_replaced != 32'hFFFFFFFF))
                columns_replaced <= columns_replaced + 32'd1;

            if (clear_last)
                last_cycles <= 32'd0;
            else if (out_request)
                last_cycles <= cycles;

            if (clear_largest)
                largest_cycles <= 32'd0;
            else if (out_request & (cycles > largest_cycles))
                largest_cycles <= cycles;
        end
    end

    always @(posedge clk_upd) begin
        bus_ready <= 1'b0;
        if (rst_upd) begin
            bus_status <= 2'd0;
        end else if (bus_valid) begin
            bus_ready  <= 1'b1;
            bus_status <= 2'd0;
            case (bus_addr)
                20'h00000: bus_rdata <= {31'd0, state != IDLE};
                20'h00010: bus_rdata <= updates_done;
                20'h00011: bus_rdata <= columns_replaced;
                20'h00012: bus_rdata <= last_cycles;
                20'h00013: bus_rdata <= largest_cycles;
                default: begin
                    bus_rdata  <= 32'd0;
                    bus_status <= 2'd2;
                end
            endcase
        end
    end

    wire unused_bus = &{1'b0, bus_wdata};

endmodule

`default_nettype wire
