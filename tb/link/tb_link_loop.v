// Testbench that writes frames into link_tx_fifo and receives them through link_rx_fifo.
`timescale 1ns / 1ps
`default_nettype none

module tb_link_loop;

    localparam BLOCKS = 3;
    localparam SCRIPT_WORDS = 1 << 15;
    localparam [15:0] SKEW = 16'h5072;      // bit delay of each pair on the wire

    // CLOCKS AND RESETS
    reg clk_link = 1'b0;
    reg clk_dp = 1'b0;
    always #4.1667 clk_link = ~clk_link;
    always #4.000  clk_dp = ~clk_dp;

    // The script can hold clk_tx or clk_dp in reset for a number of cycles.
    // The receiver's clk_rx is never reset here.
    integer cycle = 0;
    integer tx_reset_cycles = 0;
    integer dp_reset_cycles = 0;
    integer hold_length = 0;
    reg     tx_reset_request = 1'b0;
    reg     rst_link = 1'b1;
    reg     rst_tx = 1'b1;
    reg     rst_dp = 1'b1;

    always @(posedge clk_link) begin
        cycle    <= cycle + 1;
        rst_link <= (cycle < 8);
        if (tx_reset_request && tx_reset_cycles == 0)
            tx_reset_cycles <= hold_length;
        else if (tx_reset_cycles != 0)
            tx_reset_cycles <= tx_reset_cycles - 1;
        rst_tx <= (cycle < 8) | (tx_reset_cycles != 0);
    end

    // WRITER
    reg  [39:0] script [0:SCRIPT_WORDS-1];
    integer     step = 0;
    integer     waiting = 0;
    integer     spacing = 0;
    reg         finished = 1'b0;
    reg [1023:0] script_path, log_path;
    integer     log_file;

    initial begin
        if (!$value$plusargs("stim=%s", script_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("usage: +stim=FILE +log=FILE");
            $finish;
        end
        $readmemh(script_path, script);
        log_file = $fopen(log_path, "w");
    end

    wire [39:0] op = script[step];
    wire        sample_full, sample_hold, sample_cut, basis_full, basis_hold;
    wire [10:0] sample_level;
    wire [9:0]  basis_level;

    // Samples are written at most every second cycle, near the projection rate.
    wire sample_write = ~finished & (waiting == 0) & (op[39:36] == 4'h1) & ~sample_full & (spacing == 0);
    wire basis_write  = ~finished & (waiting == 0) & (op[39:36] == 4'h2) & ~basis_full;

    integer written = 0;                    // entries of the latest symbol frame
    reg     closed = 1'b0;

    always @(posedge clk_dp) begin
        rst_dp <= (cycle < 8) | (dp_reset_cycles != 0);
        if (dp_reset_cycles != 0)
            dp_reset_cycles <= dp_reset_cycles - 1;
        if (tx_reset_request && rst_tx)
            tx_reset_request <= 1'b0;
        if (spacing != 0)
            spacing <= spacing - 1;
        if (!rst_dp && !finished) begin
            if (op[39:36] == 4'h3) begin
                hold_length      <= op[31:0];
                tx_reset_request <= 1'b1;
                step             <= step + 1;
            end else if (op[39:36] == 4'h5) begin
                dp_reset_cycles <= op[31:0];
                step            <= step + 1;
            end else if (waiting != 0) begin
                waiting <= waiting - 1;
                if (waiting == 1)
                    step <= step + 1;
            end else if (op[39:36] == 4'h8) begin
                finished <= 1'b1;
            end else if (op[39:36] == 4'h4) begin
                waiting <= op[31:0];
            end else if (sample_write) begin
                step    <= step + 1;
                spacing <= 1;
                if (op[35:34] == 2'd1 && (closed || written == 0)) begin
                    written <= 1;
                    closed  <= 1'b0;
                end else begin
                    written <= written + 1;
                end
                if (op[35])
                    closed <= 1'b1;
            end else if (basis_write) begin
                step <= step + 1;
            end
        end
    end

    // LINK
    wire [15:0] tx_nibbles;
    reg  [79:0] wire_bits = 80'd0;          // 20 bits a pair
    wire [15:0] rx_nibbles;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : lane
            always @(posedge clk_link)
                wire_bits[20 * pair +: 20] <= {wire_bits[20 * pair +: 16], tx_nibbles[4 * pair +: 4]};
            assign rx_nibbles[4 * pair +: 4] = wire_bits[20 * pair + SKEW[4 * pair +: 4] +: 4];
        end
    endgenerate

    // UNITS UNDER TEST
    reg         bus_valid_t = 1'b0, bus_valid_r = 1'b0, bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready_t, bus_ready_r;
    wire [31:0] bus_rdata_t, bus_rdata_r;
    wire [1:0]  bus_status_t, bus_status_r;

    link_tx_fifo #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(128)) transmitter (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .sample_wr_en(sample_write), .sample_wr_data(op[35:0]), .sample_wr_full(sample_full),
        .sample_wr_level(sample_level), .sample_wr_hold(sample_hold),
        .sample_drop(sample_full), .sample_clear(sample_hold), .sample_cut(sample_cut),
        .basis_wr_en(basis_write), .basis_wr_data(op[35:0]), .basis_wr_full(basis_full),
        .basis_wr_level(basis_level), .basis_wr_hold(basis_hold),
        .clk_tx(clk_link), .rst_tx(rst_tx), .tx_nibbles(tx_nibbles),
        .bus_valid(bus_valid_t), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready_t), .bus_rdata(bus_rdata_t), .bus_status(bus_status_t));

    wire        lock;
    wire [3:0]  bitslip;
    wire [3:0]  delay_loadn, delay_move, delay_direction;
    wire [35:0] data;
    wire        empty, hold;
    wire [10:0] level;

    link_rx_fifo #(.BLOCKS(BLOCKS), .MIN_SPACING(1000)) receiver (
        .clk_rx(clk_link), .rst_rx(rst_link), .rx_nibbles(rx_nibbles),
        .phy_bitslip(bitslip), .phy_delay_loadn(delay_loadn), .phy_delay_move(delay_move),
        .phy_delay_direction(delay_direction), .rx_lock(lock),
        .bus_valid(bus_valid_r), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready_r), .bus_rdata(bus_rdata_r), .bus_status(bus_status_r),
        .clk_dp(clk_dp), .rst_dp(rst_dp), .fifo_rd(~empty), .fifo_data(data),
        .fifo_empty(empty), .fifo_level(level), .fifo_hold(hold));

    // LOGS
    reg locked = 1'b0;
    reg early_start = 1'b0;

    reg held = 1'b0;

    // Outgoing symbol frames carry a trailer that link_rx, a receiver of the
    // incoming format, does not parse, so every word on the wire is logged
    // as well and the frames are checked from these words.
    always @(posedge clk_link)
        if (!finished)
            $fdisplay(log_file, "W %04x", tx_nibbles);

    always @(posedge clk_dp) begin
        if (~empty)
            $fdisplay(log_file, "T A %0d %0d %08x", cycle, data[35:34], data[31:0]);
        if (hold & ~held)
            $fdisplay(log_file, "H A %0d", cycle);
        held <= hold;
    end

    always @(posedge clk_link) begin
        if (lock != locked)
            $fdisplay(log_file, "L A %0d %0d", cycle, lock);
        locked <= lock;
        if (transmitter.transmitter.symbol_go && written < 129 && !closed) begin
            early_start <= 1'b1;
            $fdisplay(log_file, "X early %0d %0d", cycle, written);
        end
    end

    // A read is placed in the first cycle after every clk_tx reset.
    reg rst_tx_seen = 1'b1;
    always @(posedge clk_link) begin
        rst_tx_seen <= rst_tx;
        if (rst_tx_seen & ~rst_tx & (cycle > 20)) begin
            bus_write   <= 1'b0;
            bus_addr    <= 20'h00010;
            bus_valid_t <= 1'b1;
        end else if (!finished) begin
            bus_valid_t <= 1'b0;
        end
        if (!finished & bus_ready_t)
            $fdisplay(log_file, "X tx_reset_read %0d %08x", bus_status_t, bus_rdata_t);
    end

    // REGISTER ACCESS
    reg [1:0]  answer_status;
    reg [31:0] answer_data;

    task access;
        input        to_receiver;
        input        write;
        input [19:0] address;
        integer      waited;
        begin
            @(posedge clk_link);
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= 32'd1;
            if (to_receiver) bus_valid_r <= 1'b1; else bus_valid_t <= 1'b1;
            @(posedge clk_link);
            bus_valid_r <= 1'b0;
            bus_valid_t <= 1'b0;
            waited = 0;
            while (!(to_receiver ? bus_ready_r : bus_ready_t) && waited < 64) begin
                @(posedge clk_link);
                waited = waited + 1;
            end
            answer_status = (waited == 64) ? 2'd3 : to_receiver ? bus_status_r : bus_status_t;
            answer_data   = to_receiver ? bus_rdata_r : bus_rdata_t;
        end
    endtask

    integer index;

    initial begin
        wait (finished);
        repeat (4000) @(posedge clk_link);
        for (index = 16; index < 21; index = index + 1) begin
            access(1'b0, 1'b0, index);
            $fdisplay(log_file, "R T %x %0d %08x", index, answer_status, answer_data);
            access(1'b1, 1'b0, index);
            $fdisplay(log_file, "R A %x %0d %08x", index, answer_status, answer_data);
        end
        access(1'b0, 1'b1, 20'h00011);
        access(1'b0, 1'b0, 20'h00011);
        $fdisplay(log_file, "R T 101 %0d %08x", answer_status, answer_data);
        $fdisplay(log_file, "X starts %s", early_start ? "early" : "ok");
        $fdisplay(log_file, "DONE");
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
