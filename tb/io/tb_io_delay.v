// Host-set input delay: a tap written to the receiver moves the sampling point of its pair.
`timescale 1ns / 1ps
`default_nettype none

module tb_io_delay;

    localparam real HALF_NS = 2.0833;     // 240 MHz forwarded clock, one bit per half
    // Pair 1 is 1.8 ns late, so its 21 taps sample 242 ps after a data
    // transition and 2 taps sample 233 ps before it. Both lie outside the
    // default edge window of 300 ps at 25 ps taps.
    localparam real SKEW_NS = 1.8;        // extra trace delay on pair 1
    localparam integer TARGET_UP = 25;    // pair 0
    localparam integer TARGET_DOWN = 2;   // pair 1

    integer errors = 0;

    task automatic fail(input [8*72-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // FORWARDED CLOCK AND TRAINING GROUPS
    // The transmitter sends T0 to T3 without end, edge aligned with the
    // clock, pair p carrying bits 4p+3 to 4p of each word.
    reg        rx_clk = 1'b0;
    reg  [3:0] sent = 4'd0;
    wire [3:0] rx_data;
    reg  [1:0] word_index = 2'd0;
    reg  [1:0] bit_index = 2'd0;

    function [15:0] training(input [1:0] index);
        case (index)
            2'd0: training = 16'hFFFF;
            2'd1: training = 16'h9999;
            2'd2: training = 16'h4444;
            default: training = 16'hCCCC;
        endcase
    endfunction

    always #HALF_NS rx_clk = ~rx_clk;

    wire [15:0] word_now = training(word_index);

    always @(rx_clk) begin
        sent[0] <= word_now[3 - bit_index];
        sent[1] <= word_now[7 - bit_index];
        sent[2] <= word_now[11 - bit_index];
        sent[3] <= word_now[15 - bit_index];
        bit_index <= bit_index + 2'd1;
        if (bit_index == 2'd3)
            word_index <= word_index + 2'd1;
    end

    assign rx_data[0] = sent[0];
    assign rx_data[2] = sent[2];
    assign rx_data[3] = sent[3];
    tb_wire_delay #(.DELAY_NS(SKEW_NS)) trace (.A(sent[1]), .Z(rx_data[1]));

    // UNITS
    reg         rst_rx = 1'b1;
    wire        clk_rx, rx_lock;
    wire [15:0] rx_nibbles;
    wire [3:0]  bitslip, loadn, move, direction;
    reg         bus_valid = 1'b0, bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    lvds_rx_phy #(.DELAY_TAPS(21)) phy (
        .rx_clk(rx_clk), .rx_data(rx_data), .eclk_stop(1'b0), .div_reset(1'b0),
        .clk_rx(clk_rx), .rst_rx(rst_rx), .bitslip(bitslip),
        .delay_loadn(loadn), .delay_move(move), .delay_direction(direction),
        .rx_nibbles(rx_nibbles));

    /* verilator lint_off PINCONNECTEMPTY */
    link_rx #(.BLOCKS(48), .MIN_SPACING(29990), .FIFO_ADDR(10), .DELAY_TAPS(21)) receiver (
        .clk_rx(clk_rx), .rst_rx(rst_rx),
        .rx_nibbles(rx_nibbles), .phy_bitslip(bitslip),
        .phy_delay_loadn(loadn), .phy_delay_move(move), .phy_delay_direction(direction),
        .rx_lock(rx_lock),
        .fifo_wr_en(), .fifo_wr_data(), .fifo_wr_level(11'd0), .fifo_wr_hold(1'b0),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ready(bus_ready), .bus_rdata(bus_rdata),
        .bus_status(bus_status));
    /* verilator lint_on PINCONNECTEMPTY */

    // DELAY AT THE GEARBOX
    // Time from a pin edge to the same edge at the IDDRX2F input of pairs 0
    // and 1. Both are under one unit interval, so each edge at the gearbox
    // belongs to the last edge at the pin.
    realtime pin_edge [0:1];
    realtime measured [0:1];

    always @(rx_data[0]) pin_edge[0] = $realtime;
    always @(rx_data[1]) pin_edge[1] = $realtime;
    always @(phy.lane[0].delayed) measured[0] = $realtime - pin_edge[0];
    always @(phy.lane[1].delayed) measured[1] = $realtime - pin_edge[1];

    task automatic check_delay(input integer pair, input integer taps);
        real want, got;
        begin
            want = (pair == 0 ? phy.lane[0].delay.tap_ps : phy.lane[1].delay.tap_ps) * taps / 1000.0;
            got = measured[pair];
            if (got < want - 0.002 || got > want + 0.002) begin
                $display("  pair %0d: %0.3f ns at the gearbox, %0.3f expected", pair, got, want);
                fail("input delay");
            end else begin
                $display("  pair %0d: %0.3f ns at the gearbox (%0d taps)", pair, got, taps);
            end
        end
    endtask

    // MOVE PULSES
    // Every pulse lasts one cycle and is followed by at least seven low.
    integer cycle = 0;
    integer last_rise [0:3];
    integer pulses [0:3];
    integer pair_index;
    reg [3:0] move_before = 4'd0;

    initial
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin
            last_rise[pair_index] = -100;
            pulses[pair_index] = 0;
        end

    always @(posedge clk_rx) begin
        cycle = cycle + 1;
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin
            if (move[pair_index] && !move_before[pair_index]) begin
                if (cycle - last_rise[pair_index] < 8)
                    fail("MOVE pulses closer than seven idle cycles");
                last_rise[pair_index] = cycle;
                pulses[pair_index] = pulses[pair_index] + 1;
            end
            if (move[pair_index] && move_before[pair_index])
                fail("MOVE high for two cycles");
        end
        move_before <= move;
    end

    // REGISTER ACCESS
    reg [31:0] read_value;

    task automatic access(input write, input [19:0] address, input [31:0] data);
        begin
            @(posedge clk_rx);
            bus_valid <= 1'b1;
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            @(posedge clk_rx);
            bus_valid <= 1'b0;
            @(posedge clk_rx);
            while (!bus_ready)
                @(posedge clk_rx);
            read_value = bus_rdata;
            if (bus_status != 2'd0)
                fail("register access refused");
        end
    endtask

    task automatic expect_tap(input integer pair, input integer taps, input busy);
        begin
            access(1'b0, 20'h00001 + pair, 32'd0);
            if (read_value[6:0] != taps || read_value[8] != busy || read_value[7] != 1'b0
                    || read_value[15:9] != 7'd0 || read_value[31:23] != 9'd0
                    || (!busy && read_value[22:16] != taps)) begin
                $display("  register of pair %0d reads %h", pair, read_value);
                fail("tap register");
            end
        end
    endtask

    task automatic wait_lock(input integer cycles);
        integer count;
        begin
            count = 0;
            while (count < cycles && !rx_lock) begin
                @(posedge clk_rx);
                count = count + 1;
            end
            if (!rx_lock)
                fail("no lock");
            repeat (40) @(posedge clk_rx);
        end
    endtask

    // Bit offset of pair 1 against pair 0, from the status register.
    function integer offset_of(input [31:0] status, input integer pair);
        offset_of = (pair == 0) ? {status[9:8], status[5:4]} : {status[11:10], status[7:6]};
    endfunction

    // SEQUENCE
    integer before, after, count, pair;

    initial begin
        repeat (20) @(posedge clk_rx);
        rst_rx <= 1'b0;

        // build-time value after reset
        wait_lock(3000);
        for (pair = 0; pair < 4; pair = pair + 1)
            expect_tap(pair, 21, 1'b0);
        check_delay(0, 21);
        check_delay(1, 21);
        access(1'b0, 20'h00000, 32'd0);
        before = offset_of(read_value, 1) - offset_of(read_value, 0);
        $display("  pair 1 is %0d bits from pair 0 at 21 taps", before);

        // pair 1 down to 2 taps, which moves its sampling point across a bit
        access(1'b1, 20'h00002, TARGET_DOWN);
        expect_tap(1, 21, 1'b1);
        count = 0;
        read_value = 32'h100;
        while (read_value[8] && count < 400) begin
            access(1'b0, 20'h00002, 32'd0);
            count = count + 1;
        end
        expect_tap(1, TARGET_DOWN, 1'b0);
        if (pulses[1] != 21 - TARGET_DOWN)
            fail("pair 1 did not take one pulse per tap");
        if (pulses[0] != 0 || pulses[2] != 0 || pulses[3] != 0)
            fail("a pair that was not written moved");
        check_delay(1, TARGET_DOWN);
        check_delay(0, 21);

        // The link relocks on the training groups at the new sampling point.
        repeat (200) @(posedge clk_rx);
        wait_lock(3000);
        access(1'b0, 20'h00000, 32'd0);
        after = offset_of(read_value, 1) - offset_of(read_value, 0);
        $display("  pair 1 is %0d bits from pair 0 at %0d taps", after, TARGET_DOWN);
        if (after - before != 1 && after - before != -1)
            fail("sampling point of pair 1 did not move by one bit");

        // pair 0 up to 25 taps
        access(1'b1, 20'h00001, TARGET_UP);
        repeat (8 * (TARGET_UP - 21) + 20) @(posedge clk_rx);
        expect_tap(0, TARGET_UP, 1'b0);
        check_delay(0, TARGET_UP);
        if (pulses[0] != TARGET_UP - 21)
            fail("pair 0 did not take one pulse per tap");

        // A reset returns every pair to the build-time value, and the pairs
        // then step back to the targets they hold.
        @(posedge clk_rx);
        rst_rx <= 1'b1;
        repeat (10) @(posedge clk_rx);
        if (phy.lane[0].delay.tap != 7'd21 || phy.lane[1].delay.tap != 7'd21
                || phy.lane[2].delay.tap != 7'd21 || phy.lane[3].delay.tap != 7'd21)
            fail("LOADN did not restore the build-time value");
        rst_rx <= 1'b0;
        repeat (8 * (21 - TARGET_DOWN) + 40) @(posedge clk_rx);
        expect_tap(0, TARGET_UP, 1'b0);
        expect_tap(1, TARGET_DOWN, 1'b0);
        expect_tap(2, 21, 1'b0);
        expect_tap(3, 21, 1'b0);
        check_delay(0, TARGET_UP);
        check_delay(1, TARGET_DOWN);

        if (errors == 0)
            $display("PASS tb_io_delay");
        else
            $display("FAIL tb_io_delay: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_io_delay: time-out");
        $finish;
    end

endmodule

`default_nettype wire
