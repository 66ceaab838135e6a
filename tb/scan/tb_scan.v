// Development bench of the receive eye scan: receiver, PHY and DELAYF models on skewed pairs.
`timescale 1ns / 1ps
`default_nettype none

module tb_scan;

    localparam real HALF_NS   = 2.0833;   // 240 MHz forwarded clock, one bit per half
    localparam real TAP_NS    = 0.025;

    // Pairs 0 and 2 see two transitions inside the range, 1 and 3 one,
    // pair 1 taking the point above it and pair 3 below.
    localparam real SKEW0 = 1.8;
    localparam real SKEW1 = 0.5;
    localparam real SKEW2 = 1.2;
    localparam real SKEW3 = 0.35;

    integer errors = 0;

    task automatic fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    function real skew_of(input integer pair);
        case (pair)
            0: skew_of = SKEW0;
            1: skew_of = SKEW1;
            2: skew_of = SKEW2;
            default: skew_of = SKEW3;
        endcase
    endfunction

    // TRANSMITTER
    // Words go out edge aligned with the clock, pair p carrying bits 4p+3 to
    // 4p, most significant first. The mode picks idle training, random words
    // or a frame that opens and then carries random words.
    localparam [1:0] MODE_IDLE = 2'd0, MODE_RANDOM = 2'd1, MODE_FRAME = 2'd2;

    reg        rx_clk = 1'b0;
    reg  [3:0] sent = 4'd0;
    wire [3:0] rx_data;
    reg  [1:0] mode = MODE_IDLE;
    reg  [1:0] bit_index = 2'd0;
    reg  [1:0] group_word = 2'd0;
    reg  [15:0] word_now = 16'hFFFF;
    integer    frame_word = 0;
    integer    random_state = 7;

    function [15:0] training(input [1:0] index);
        case (index)
            2'd0: training = 16'hFFFF;
            2'd1: training = 16'h9999;
            2'd2: training = 16'h4444;
            default: training = 16'hCCCC;
        endcase
    endfunction

    function [15:0] random_word(input integer unused);
        begin
            random_state = random_state * 1103515245 + 12345;
            random_word = random_state[23:8];
        end
    endfunction

    always #HALF_NS rx_clk = ~rx_clk;

    always @(rx_clk) begin
        sent[0] <= word_now[3 - bit_index];
        sent[1] <= word_now[7 - bit_index];
        sent[2] <= word_now[11 - bit_index];
        sent[3] <= word_now[15 - bit_index];
        bit_index <= bit_index + 2'd1;
        if (bit_index == 2'd3) begin
            group_word <= group_word + 2'd1;
            case (mode)
                MODE_IDLE:
                    word_now <= training(group_word + 2'd1);
                MODE_RANDOM:
                    word_now <= random_word(0);
                default: begin
                    // SOF, a header, one training group, then samples
                    frame_word = frame_word + 1;
                    if (frame_word == 1)
                        word_now <= 16'h5A0F;
                    else if (frame_word <= 5)
                        word_now <= 16'h1000 + frame_word;
                    else if (frame_word <= 9)
                        word_now <= training(frame_word - 6);
                    else
                        word_now <= random_word(0);
                end
            endcase
        end
    end

    // A frame starts in place of a T0.
    task automatic send_frame;
        begin
            while (!(bit_index == 2'd3 && group_word == 2'd3)) @(rx_clk);
            frame_word = 0;
            mode = MODE_FRAME;
        end
    endtask

    // The gearbox model reads a random bit within its edge window (300 ps by
    // default) of a data change.
    tb_wire_delay #(.DELAY_NS(SKEW0)) trace0 (.A(sent[0]), .Z(rx_data[0]));
    tb_wire_delay #(.DELAY_NS(SKEW1)) trace1 (.A(sent[1]), .Z(rx_data[1]));
    tb_wire_delay #(.DELAY_NS(SKEW2)) trace2 (.A(sent[2]), .Z(rx_data[2]));
    tb_wire_delay #(.DELAY_NS(SKEW3)) trace3 (.A(sent[3]), .Z(rx_data[3]));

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
    wire        fifo_wr_en;
    wire [35:0] fifo_wr_data;

    lvds_rx_phy #(.DELAY_TAPS(21)) phy (
        .rx_clk(rx_clk), .rx_data(rx_data), .eclk_stop(1'b0), .div_reset(1'b0),
        .clk_rx(clk_rx), .rst_rx(rst_rx), .bitslip(bitslip),
        .delay_loadn(loadn), .delay_move(move), .delay_direction(direction),
        .rx_nibbles(rx_nibbles));

    link_rx #(.BLOCKS(48), .MIN_SPACING(29990), .FIFO_ADDR(10), .DELAY_TAPS(21)) receiver (
        .clk_rx(clk_rx), .rst_rx(rst_rx),
        .rx_nibbles(rx_nibbles), .phy_bitslip(bitslip),
        .phy_delay_loadn(loadn), .phy_delay_move(move), .phy_delay_direction(direction),
        .rx_lock(rx_lock),
        .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_level(11'd0),
        .fifo_wr_hold(1'b0),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ready(bus_ready), .bus_rdata(bus_rdata),
        .bus_status(bus_status));

    // WATCHES
    // MOVE pulses last one cycle with seven low after them, and DIRECTION
    // never changes while MOVE is high (the DELAYF model stops on that).
    integer cycle = 0;
    integer last_rise [0:3];
    integer pair_index;
    reg [3:0] move_before = 4'd0;
    integer fifo_writes = 0;
    integer scan_entries = 0;             // entries written while a scan runs
    reg [35:0] last_entry = 36'd0;

    initial
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1)
            last_rise[pair_index] = -100;

    always @(posedge clk_rx) begin
        cycle = cycle + 1;
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin
            if (move[pair_index] && !move_before[pair_index]) begin
                if (cycle - last_rise[pair_index] < 8)
                    fail("MOVE pulses closer than seven idle cycles");
                last_rise[pair_index] = cycle;
            end
            if (move[pair_index] && move_before[pair_index])
                fail("MOVE high for two cycles");
        end
        move_before <= move;
        if (fifo_wr_en) begin
            fifo_writes = fifo_writes + 1;
            last_entry = fifo_wr_data;
            if (receiver.scan_running)
                scan_entries = scan_entries + 1;
        end
    end

    // Phase changes of the scan, for the cycle counts.
    integer phase_start [0:7];
    reg [2:0] phase_seen = 3'd0;

    always @(posedge clk_rx) begin
        if (receiver.scan.phase != phase_seen)
            phase_start[receiver.scan.phase] = cycle;
        phase_seen <= receiver.scan.phase;
    end

    // REGISTER ACCESS
    reg [31:0] read_value;
    reg [1:0]  read_status;

    // The bus changes 1 ns after the clock edge, as it would from a
    // register. Verilator does not settle logic behind a signal that a
    // resumed process sets at the edge itself.
    task automatic access(input write, input [19:0] address, input [31:0] data);
        begin
            @(posedge clk_rx);
            #1;
            bus_valid = 1'b1;
            bus_write = write;
            bus_addr  = address;
            bus_wdata = data;
            @(posedge clk_rx);
            #1;
            bus_valid = 1'b0;
            while (!bus_ready) begin
                @(posedge clk_rx);
                #1;
            end
            read_value = bus_rdata;
            read_status = bus_status;
        end
    endtask

    task automatic read_ok(input [19:0] address);
        begin
            access(1'b0, address, 32'd0);
            if (read_status != 2'd0)
                fail("register read refused");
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
        end
    endtask

    // Starts a scan and waits for bit 0 of the status to clear. Returns the
    // cycles from the write to the end.
    integer scan_cycles;
    integer scan_began;

    task automatic scan(input integer groups);
        integer count;
        begin
            access(1'b1, 20'h00005, (groups << 8) | 1);
            scan_began = cycle - 1;
            count = 0;
            read_value = 32'd1;
            while (read_value[0] && count < 40000) begin
                repeat (64) @(posedge clk_rx);
                read_ok(20'h00006);
                count = count + 64;
            end
            if (read_value[0])
                fail("scan did not end");
            scan_cycles = phase_start[0] - scan_began;
        end
    endtask

    task automatic report_phases(input integer groups);
        integer descent, sweeps, result, back;
        begin
            descent = phase_start[2] - phase_start[1];
            sweeps = phase_start[4] - phase_start[2];
            result = phase_start[5] - phase_start[4];
            back = phase_start[0] - phase_start[5];
            $display("  G = %0d: descent %0d, sweeps %0d (table %0d), result %0d, back %0d, whole %0d cycles",
                     groups, descent, sweeps, 2 * 128 * (20 + 4 * groups), result, back, scan_cycles);
            if (sweeps != 2 * 128 * (20 + 4 * groups))
                fail("sweep cycles differ from the table");
            if (result > 520)
                fail("result phase over 520 cycles");
        end
    endtask

    // EXPECTED EYES
    // A pair samples at the clock edges, and its data edges sit at the skew
    // plus the DELAYF delay, so the eye centre is where that sum is half a
    // bit away from an edge.
    function real eye_error(input integer pair, input integer tap);
        real delay, phase;
        begin
            delay = skew_of(pair) + tap * TAP_NS;
            phase = delay - 2.0 * HALF_NS * $floor(delay / (2.0 * HALF_NS));
            if (phase >= HALF_NS)
                phase = phase - HALF_NS;
            eye_error = phase - HALF_NS / 2.0;
            if (eye_error < 0.0)
                eye_error = -eye_error;
        end
    endfunction

    reg [6:0] centres [0:3];
    reg [3:0] transition_rule = 4'd0;

    task automatic check_results(input [3:0] one_transition);
        integer pair, tap, first, last, centre;
        reg [127:0] map;
        begin
            for (pair = 0; pair < 4; pair = pair + 1) begin
                read_ok(20'h00020 + 8 * pair + 4);
                first = read_value[6:0];
                last = read_value[14:8];
                centre = read_value[22:16];
                centres[pair] = read_value[22:16];
                transition_rule[pair] = read_value[28];
                $display("  pair %0d: run %0d to %0d, centre %0d, outcome %0d, one-transition %0d, %0.3f ns from the eye centre",
                         pair, first, last, centre, read_value[25:24], read_value[28],
                         eye_error(pair, centre));
                if (read_value[25:24] != 2'd0)
                    fail("pair not accepted");
                if (read_value[28] != one_transition[pair])
                    fail("wrong centring rule");
                // the centre rule from the reported run, with a middle between
                // two taps taken on the far side from a one-transition point
                if (read_value[28] ? (centre != ((first + last >= 128) ? (first + last + 1) / 2 - 42
                                                                       : (first + last) / 2 + 42))
                                   : (centre != (first + last) / 2))
                    fail("centre differs from the rule for the reported run");
                if (!read_value[28] && eye_error(pair, centre) > 3 * TAP_NS)
                    fail("bounded centre more than 3 taps from the eye centre");
                if (read_value[28] && eye_error(pair, centre) > 0.24)
                    fail("one-transition centre more than 0.24 ns from the eye centre");

                for (tap = 0; tap < 4; tap = tap + 1) begin
                    read_ok(20'h00020 + 8 * pair + tap);
                    map[32 * tap +: 32] = read_value;
                end
                if (!read_value[28]) begin
                    for (tap = first; tap <= last; tap = tap + 1)
                        if (!map[tap])
                            fail("a tap of the chosen run fails in the pass map");
                    if (map[first - 1] || map[last + 1])
                        fail("the chosen run is not bounded in the pass map");
                end
                for (tap = centre - 7; tap <= centre + 7; tap = tap + 1)
                    if (tap >= 0 && tap <= 127 && !map[tap])
                        fail("a tap within 7 of the centre fails in the pass map");
            end
        end
    endtask

    task automatic expect_targets(input integer a, input integer b, input integer c, input integer d);
        integer pair, want;
        begin
            for (pair = 0; pair < 4; pair = pair + 1) begin
                want = (pair == 0) ? a : (pair == 1) ? b : (pair == 2) ? c : d;
                read_ok(20'h00001 + pair);
                if (read_value[22:16] != want || read_value[6:0] != want || read_value[8]) begin
                    $display("  delay register of pair %0d reads %h, target %0d expected", pair,
                             read_value, want);
                    fail("target or applied tap");
                end
            end
            if (phy.lane[0].delay.tap != a || phy.lane[1].delay.tap != b
                    || phy.lane[2].delay.tap != c || phy.lane[3].delay.tap != d)
                fail("DELAYF model taps differ from the targets");
        end
    endtask

    // SEQUENCE
    integer writes_before, count, pair, scans_disturbed, scans_done;
    reg [31:0] status;

    initial begin
        repeat (20) @(posedge clk_rx);
        rst_rx <= 1'b0;
        wait_lock(3000);

        // clean scan from the build-time taps
        $display("clean scan, G = 16");
        scan_entries = 0;
        scan(16);
        report_phases(16);
        read_ok(20'h00006);
        status = read_value;
        if (status[3:0] != 4'b0010 || status[7:4] != 4'd0 || status[31:16] != 16'd1)
            fail("status after a clean scan");
        if (scan_entries != 0)
            fail("FIFO written during the scan");
        check_results(4'b1010);
        expect_targets(centres[0], centres[1], centres[2], centres[3]);
        wait_lock(3000);

        // G at both ends of its range, and a write outside it clamped
        $display("clean scans, G = 18 and 16");
        scan(31);
        report_phases(18);
        read_ok(20'h00005);
        if (read_value[12:8] != 5'd18)
            fail("G not clamped to 18");
        read_ok(20'h00006);
        if (read_value[2] || read_value[7:4] != 4'd0)
            fail("clean scan at G = 18 disturbed or failed");
        wait_lock(3000);
        for (count = 0; count < 4; count = count + 1) begin
            scan(16);
            read_ok(20'h00006);
            if (read_value[2] || read_value[7:4] != 4'd0)
                fail("clean scan at G = 16 disturbed or failed");
            wait_lock(3000);
        end

        // At G = 2 a tap inside a transition now and then passes two groups
        // on one sweep, and the island marks a clean scan disturbed. The
        // count is reported, not judged.
        $display("clean scans, G = 2");
        scans_disturbed = 0;
        for (count = 0; count < 8; count = count + 1) begin
            scan(1);
            if (count == 0)
                report_phases(2);
            read_ok(20'h00006);
            scans_disturbed = scans_disturbed + read_value[2];
            if (read_value[7:4] != 4'd0)
                fail("clean scan at G = 2 failed a pair");
            wait_lock(3000);
        end
        read_ok(20'h00005);
        if (read_value[12:8] != 5'd2)
            fail("G not clamped to 2");
        $display("  %0d of 8 scans at G = 2 disturbed", scans_disturbed);
        access(1'b1, 20'h00005, 16 << 8);
        for (pair = 0; pair < 4; pair = pair + 1) begin
            read_ok(20'h00001 + pair);
            centres[pair] = read_value[22:16];
        end
        read_ok(20'h00006);
        scans_done = read_value[31:16];

        // held targets through a reset
        $display("reset with held targets");
        read_ok(20'h00006);
        status = read_value;
        @(posedge clk_rx);
        rst_rx <= 1'b1;
        repeat (10) @(posedge clk_rx);
        if (phy.lane[0].delay.tap != 7'd21 || phy.lane[3].delay.tap != 7'd21)
            fail("LOADN did not restore 21 taps");
        rst_rx <= 1'b0;
        read_ok(20'h00002);
        if (read_value[22:16] != centres[1] || read_value[8] != 1'b1)
            fail("target not held or not shown as stepping");
        count = 0;
        while (receiver.delay_reached !== 1'b1) begin
            if (rx_lock)
                fail("lock before every pair reached its target");
            @(posedge clk_rx);
            count = count + 1;
        end
        $display("  pairs reached their targets %0d cycles after the reset", count);
        wait_lock(3000);
        expect_targets(centres[0], centres[1], centres[2], centres[3]);
        read_ok(20'h00006);
        if (read_value != status)
            fail("status not kept through the reset");

        // a disturbed scan: random words from the middle of the up sweep
        $display("scan disturbed by random words in the up sweep");
        access(1'b1, 20'h00005, (16 << 8) | 1);
        scan_began = cycle - 1;
        while (receiver.scan.phase != 3'd2 || receiver.scan.read_address != 8'd70)
            @(posedge clk_rx);
        mode = MODE_RANDOM;
        access(1'b1, 20'h00001, 32'd5);
        access(1'b1, 20'h00005, 32'h0000_0201);
        read_ok(20'h00005);
        if (read_value[12:8] != 5'd16 || read_value[0] != 1'b1)
            fail("a write of 0x00005 during a scan was not ignored");
        while (receiver.scan.phase != 3'd0)
            @(posedge clk_rx);
        mode = MODE_IDLE;
        read_ok(20'h00006);
        $display("  status %h", read_value);
        if (read_value[3:0] != 4'b0110 || read_value[31:16] != scans_done + 1)
            fail("status after a disturbed scan");
        expect_targets(centres[0], centres[1], centres[2], centres[3]);
        wait_lock(3000);

        // a frame in progress at the request, carrying random words to the end
        $display("scan requested inside a frame");
        writes_before = fifo_writes;
        send_frame;
        repeat (40) @(posedge clk_rx);
        if (fifo_writes - writes_before < 3)
            fail("the frame did not start");
        scan_entries = 0;
        scan(16);
        mode = MODE_IDLE;
        if (scan_entries != 1 || last_entry[35:34] != 2'd3)
            fail("the frame was not closed by exactly one ABORT entry");
        read_ok(20'h00011);
        if (read_value != 32'd1)
            fail("aborted frame not counted");
        read_ok(20'h00014);
        if (read_value != 32'd0)
            fail("the scan counted as a lock loss");
        read_ok(20'h00006);
        $display("  status %h", read_value);
        if (read_value[3:0] != 4'b0010 || read_value[7:4] != 4'hF)
            fail("every pair must fail for lack of a passing tap");
        for (pair = 0; pair < 4; pair = pair + 1) begin
            read_ok(20'h00020 + 8 * pair + 4);
            if (read_value[25:24] != 2'd1)
                fail("outcome is not 'no passing tap'");
        end
        expect_targets(centres[0], centres[1], centres[2], centres[3]);
        wait_lock(3000);

        // a reset in the middle of a scan
        $display("reset during a scan");
        access(1'b1, 20'h00005, (16 << 8) | 1);
        while (receiver.scan.phase != 3'd3)
            @(posedge clk_rx);
        repeat (500) @(posedge clk_rx);
        rst_rx <= 1'b1;
        repeat (10) @(posedge clk_rx);
        rst_rx <= 1'b0;
        read_ok(20'h00006);
        $display("  status %h", read_value);
        if (read_value[3:0] != 4'b1000 || read_value[31:16] != scans_done + 2)
            fail("status after an abandoned scan");
        read_ok(20'h00005);
        if (read_value[12:8] != 5'd16)
            fail("G not kept through the reset");
        wait_lock(4000);
        expect_targets(centres[0], centres[1], centres[2], centres[3]);

        // undecoded result offsets
        access(1'b0, 20'h00025, 32'd0);
        if (read_status != 2'd2)
            fail("offset 0x00025 decoded");
        access(1'b0, 20'h00024, 32'd0);
        if (read_status != 2'd0)
            fail("offset 0x00024 not decoded");

        if (errors == 0)
            $display("PASS tb_scan");
        else
            $display("FAIL tb_scan: %0d errors", errors);
        $finish;
    end

    initial begin
        #6000000;
        $display("FAIL tb_scan: time-out");
        $finish;
    end

endmodule

`default_nettype wire
