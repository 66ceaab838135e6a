// Testbench that plays a nibble stream into two link receivers and logs their FIFOs.
`timescale 1ns / 1ps
`default_nettype none

module tb_link_rx;

    parameter BLOCKS      = 2;
    parameter MIN_SPACING = 1200;

    localparam STREAM_WORDS = 1 << 17;
    localparam DRAIN_CYCLES = 3000;

    // CLOCKS AND STIMULUS
    reg clk_rx = 1'b0;
    reg clk_dp = 1'b0;
    always #4.1667 clk_rx = ~clk_rx;
    always #4.000  clk_dp = ~clk_dp;

    reg  [19:0] stimulus [0:STREAM_WORDS-1];
    reg  [15:0] nibbles = 16'hFFFF;
    reg  [3:0]  control = 4'd0;
    reg         running = 1'b1;
    reg         rst_rx = 1'b1;
    reg         rst_dp = 1'b1;
    integer     cycle = 0;
    integer     last = 0;
    integer     log_file;
    reg [1023:0] stimulus_path, log_path;

    initial begin
        if (!$value$plusargs("stim=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
            $display("usage: +stim=FILE +log=FILE");
            $finish;
        end
        $readmemh(stimulus_path, stimulus);
        log_file = $fopen(log_path, "w");
    end

    // Past its last line the stream repeats its final four cycles, which
    // are idle training.
    always @(posedge clk_rx) begin
        cycle <= cycle + 1;
        if (running) begin
            {control, nibbles} <= stimulus[cycle];
            if (stimulus[cycle][19]) begin
                running <= 1'b0;
                last    <= cycle;
            end
        end else begin
            nibbles <= stimulus[last - 3 + ((cycle - last - 1) % 4)][15:0];
            control <= 4'd0;
        end
        rst_rx <= (cycle < 8) | control[1];
    end

    always @(posedge clk_dp)
        rst_dp <= (cycle < 8) | control[2];

    // RECEIVERS
    // B is identical but for one more cycle of minimum spacing.
    reg         bus_valid_a = 1'b0, bus_valid_b = 1'b0;
    reg         bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready_a, bus_ready_b;
    wire [31:0] bus_rdata_a, bus_rdata_b;
    wire [1:0]  bus_status_a, bus_status_b;

    wire        lock_a, lock_b;
    wire [3:0]  bitslip_a, bitslip_b;
    wire [3:0]  loadn_a, loadn_b, move_a, move_b, direction_a, direction_b;
    wire [35:0] data_a, data_b;
    wire        empty_a, empty_b, hold_a, hold_b;
    wire [10:0] level_a, level_b;
    wire        read_a = ~empty_a & ~control[0];
    wire        read_b = ~empty_b & ~control[0];

    link_rx_fifo #(.BLOCKS(BLOCKS), .MIN_SPACING(MIN_SPACING)) receiver_a (
        .clk_rx(clk_rx), .rst_rx(rst_rx), .rx_nibbles(nibbles),
        .phy_bitslip(bitslip_a), .phy_delay_loadn(loadn_a), .phy_delay_move(move_a),
        .phy_delay_direction(direction_a), .rx_lock(lock_a),
        .bus_valid(bus_valid_a), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready_a), .bus_rdata(bus_rdata_a), .bus_status(bus_status_a),
        .clk_dp(clk_dp), .rst_dp(rst_dp), .fifo_rd(read_a), .fifo_data(data_a),
        .fifo_empty(empty_a), .fifo_level(level_a), .fifo_hold(hold_a));

    link_rx_fifo #(.BLOCKS(BLOCKS), .MIN_SPACING(MIN_SPACING + 1)) receiver_b (
        .clk_rx(clk_rx), .rst_rx(rst_rx), .rx_nibbles(nibbles),
        .phy_bitslip(bitslip_b), .phy_delay_loadn(loadn_b), .phy_delay_move(move_b),
        .phy_delay_direction(direction_b), .rx_lock(lock_b),
        .bus_valid(bus_valid_b), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready_b), .bus_rdata(bus_rdata_b), .bus_status(bus_status_b),
        .clk_dp(clk_dp), .rst_dp(rst_dp), .fifo_rd(read_b), .fifo_data(data_b),
        .fifo_empty(empty_b), .fifo_level(level_b), .fifo_hold(hold_b));

    // LOGS
    reg held_a = 1'b0, held_b = 1'b0, locked_a = 1'b0, locked_b = 1'b0;

    always @(posedge clk_dp) begin
        if (read_a)
            $fdisplay(log_file, "T A %0d %0d %08x", cycle, data_a[35:34], data_a[31:0]);
        if (read_b)
            $fdisplay(log_file, "T B %0d %0d %08x", cycle, data_b[35:34], data_b[31:0]);
        if (hold_a & ~held_a)
            $fdisplay(log_file, "H A %0d", cycle);
        if (hold_b & ~held_b)
            $fdisplay(log_file, "H B %0d", cycle);
        held_a <= hold_a;
        held_b <= hold_b;
    end

    always @(posedge clk_rx) begin
        if (lock_a != locked_a)
            $fdisplay(log_file, "L A %0d %0d", cycle, lock_a);
        if (lock_b != locked_b)
            $fdisplay(log_file, "L B %0d %0d", cycle, lock_b);
        locked_a <= lock_a;
        locked_b <= lock_b;
        if (bitslip_a != 4'd0 || bitslip_b != 4'd0)
            $fdisplay(log_file, "X bitslip %h %h", bitslip_a, bitslip_b);
    end

    // REGISTER ACCESS
    reg [1:0]  answer_status;
    reg [31:0] answer_data;

    task access;
        input        second;
        input        write;
        input [19:0] address;
        input [31:0] data;
        integer      waited;
        begin
            @(posedge clk_rx);
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            if (second) bus_valid_b <= 1'b1; else bus_valid_a <= 1'b1;
            @(posedge clk_rx);
            bus_valid_a <= 1'b0;
            bus_valid_b <= 1'b0;
            waited = 0;
            while (!(second ? bus_ready_b : bus_ready_a) && waited < 64) begin
                @(posedge clk_rx);
                waited = waited + 1;
            end
            if (waited == 64) begin
                answer_status = 2'd3;
                answer_data   = 32'd0;
            end else begin
                answer_status = second ? bus_status_b : bus_status_a;
                answer_data   = second ? bus_rdata_b : bus_rdata_a;
            end
        end
    endtask

    task read_all;
        input second;
        integer index;
        reg [19:0] address;
        begin
            for (index = 0; index < 9; index = index + 1) begin
                address = (index == 0) ? 20'h00000 : (index == 1) ? 20'h00007 : 20'h0000E + index;
                access(second, 1'b0, address, 32'd0);
                $fdisplay(log_file, "R %s %x %0d %08x", second ? "B" : "A", address, answer_status, answer_data);
            end
            access(second, 1'b1, 20'h00011, 32'hDEAD_BEEF);
            access(second, 1'b0, 20'h00011, 32'd0);
            $fdisplay(log_file, "R %s 101 %0d %08x", second ? "B" : "A", answer_status, answer_data);
            access(second, 1'b1, 20'h00001, 32'hFFFF_FF55);
            access(second, 1'b0, 20'h00001, 32'd0);
            $fdisplay(log_file, "R %s 100 %0d %08x", second ? "B" : "A", answer_status, answer_data);
            repeat (8 * (8'h55 - 21) + 16) @(posedge clk_rx);
            access(second, 1'b0, 20'h00001, 32'd0);
            $fdisplay(log_file, "R %s 102 %0d %08x", second ? "B" : "A", answer_status, answer_data);
        end
    endtask

    // MOVE pulses after the tap writes of read_all
    integer moves_a = 0, moves_b = 0, moves_down = 0;

    always @(posedge clk_rx) begin
        if (!running) begin
            moves_a = moves_a + move_a[0] + move_a[1] + move_a[2] + move_a[3];
            moves_b = moves_b + move_b[0] + move_b[1] + move_b[2] + move_b[3];
            moves_down = moves_down + |(move_a & direction_a) + |(move_b & direction_b);
        end
    end

    // A read is placed in the first cycle after every clk_rx reset.
    reg rst_rx_seen = 1'b1;
    always @(posedge clk_rx) begin
        rst_rx_seen <= rst_rx;
        if (rst_rx_seen & ~rst_rx & (cycle > 20)) begin
            bus_write   <= 1'b0;
            bus_addr    <= 20'h00000;
            bus_valid_a <= 1'b1;
        end else if (running) begin
            bus_valid_a <= 1'b0;
        end
        if (running & bus_ready_a)
            $fdisplay(log_file, "X reset_read %0d %08x", bus_status_a, bus_rdata_a);
    end

    initial begin
        wait (!running);
        repeat (DRAIN_CYCLES) @(posedge clk_rx);
        read_all(1'b0);
        read_all(1'b1);
        $fdisplay(log_file, "X tapA %0d %0d %h", moves_a, moves_down, loadn_a);
        $fdisplay(log_file, "X tapB %0d %0d %h", moves_b, moves_down, loadn_b);
        $fdisplay(log_file, "DONE");
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
