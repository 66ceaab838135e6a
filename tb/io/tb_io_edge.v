// Link model self-check: edge window of the gearbox, DELAYF tap size and driver pair skew.
`timescale 1ns / 1ps
`default_nettype none

module tb_io_edge;

    // The expected window must match +edge_window_ps of the run. At 310 ps
    // no tap of 20, 25 or 30 ps lies within 2 ps of the window's edge.
    localparam integer WINDOW_PS = 310;
    localparam integer BIT_PS = 2083;      // one bit, the ECLK half period below
    localparam integer WORDS = 32;

    integer errors = 0;

    task automatic fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // CLOCKS AND DATA
    // The data toggle on every ECLK edge, so every sample lies one delay
    // after a transition and a clean word is 0101 or 1010.
    reg  fast = 1'b0;
    wire eclk, sclk;
    reg  data = 1'b0;

    always #2.083 fast = ~fast;
    always @(posedge fast or negedge fast) data <= ~data;

    ECLKSYNCB edge_sync (.ECLKI(fast), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    // ONE CHAIN PER TAP SIZE
    reg        move = 1'b0;
    reg        loadn = 1'b0;
    wire [3:0] words [0:2];

    genvar size;
    generate
        for (size = 0; size < 3; size = size + 1) begin : chain
            wire delayed;

            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0), .TAP_PS(20.0 + 5.0 * size)) delay (
                .A(data), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
            /* verilator lint_on PINCONNECTEMPTY */

            IDDRX2F gearbox (
                .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(words[size][0]), .Q1(words[size][1]), .Q2(words[size][2]), .Q3(words[size][3]));
        end
    endgenerate

    // DELAY AT 127 TAPS
    // One line per tap size and one that takes +delayf_tap_ps.
    reg  probe = 1'b0;
    wire [3:0] probe_late;

    generate
        for (size = 0; size < 4; size = size + 1) begin : full_line
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127),
                     .TAP_PS(size < 3 ? 20.0 + 5.0 * size : 0.0)) delay (
                .A(probe), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(probe_late[size]),
                .CFLAG());
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    realtime probe_time;
    realtime arrival [0:3];

    always @(posedge probe_late[0]) arrival[0] = $realtime - probe_time;
    always @(posedge probe_late[1]) arrival[1] = $realtime - probe_time;
    always @(posedge probe_late[2]) arrival[2] = $realtime - probe_time;
    always @(posedge probe_late[3]) arrival[3] = $realtime - probe_time;

    task automatic check_line(input integer line, input real want_ns);
        begin
            $display("DELAYF 127 taps at %0s: %0.3f ns", line == 3 ? "the plusarg" :
                     line == 0 ? "20 ps" : line == 1 ? "25 ps" : "30 ps", arrival[line]);
            if (arrival[line] < want_ns - 0.0015 || arrival[line] > want_ns + 0.0015)
                fail("DELAYF delay at 127 taps");
        end
    endtask

    // DRIVER PAIR SKEW
    // The link driver of the top-level bench, with its skews from
    // +link_a_skew_ps, which must stay under one bit here. Every change at
    // a pin must come its pair's skew after the driver launched it on a
    // clock edge. The launch is timed rather than the clock pin, because
    // with no skew the clock pin and the data pin change in one time step
    // in either order.
    wire       link_clk;
    wire [3:0] link_data;

    /* verilator lint_off PINCONNECTEMPTY */
    tb_link_driver #(.NAME("a")) driver (
        .run(1'b0), .clock_enable(1'b1), .corrupt(1'b0), .corrupt_pair(2'd0),
        .link_clk(link_clk), .link_data(link_data), .sent(), .done());
    /* verilator lint_on PINCONNECTEMPTY */

    realtime launch [0:3];
    integer  skew_seen [0:3];
    integer  skew_wrong [0:3];
    integer  pair;

    initial
        for (pair = 0; pair < 4; pair = pair + 1) begin
            launch[pair] = 0.0;
            skew_seen[pair] = 0;
            skew_wrong[pair] = 0;
        end

    always @(posedge driver.launched[0] or negedge driver.launched[0]) launch[0] = $realtime;
    always @(posedge driver.launched[1] or negedge driver.launched[1]) launch[1] = $realtime;
    always @(posedge driver.launched[2] or negedge driver.launched[2]) launch[2] = $realtime;
    always @(posedge driver.launched[3] or negedge driver.launched[3]) launch[3] = $realtime;

    task automatic note_change(input integer lane);
        integer after;
        begin
            after = $rtoi(($realtime - launch[lane]) * 1000.0 + 0.5);
            if (after != driver.skew_ps[lane] && $realtime > 10.0) begin
                if (skew_wrong[lane] == 0)
                    $display("  pair %0d changes %0d ps after its launch, skew %0d ps",
                             lane, after, driver.skew_ps[lane]);
                skew_wrong[lane] = skew_wrong[lane] + 1;
            end
            skew_seen[lane] = skew_seen[lane] + 1;
        end
    endtask

    always @(posedge link_data[0] or negedge link_data[0]) note_change(0);
    always @(posedge link_data[1] or negedge link_data[1]) note_change(1);
    always @(posedge link_data[2] or negedge link_data[2]) note_change(2);
    always @(posedge link_data[3] or negedge link_data[3]) note_change(3);

    // EXPECTED WINDOW
    // A sample lies a whole number of bits plus tap x size after the
    // transition that the delay line moved, so it is near one when that
    // distance, taken modulo a bit, is under half the window.
    function automatic near_edge(input integer taps, input integer tap_ps);
        integer distance;
        begin
            distance = (taps * tap_ps) % BIT_PS;
            if (BIT_PS - distance < distance)
                distance = BIT_PS - distance;
            near_edge = 2 * distance < WINDOW_PS;
        end
    endfunction

    // SWEEP
    integer taps, line, word_index, broken, tap_ps;
    integer random_taps [0:2];
    integer clean_taps [0:2];
    integer signature = 17;

    initial begin
        for (line = 0; line < 3; line = line + 1) begin
            random_taps[line] = 0;
            clean_taps[line] = 0;
        end
        repeat (2) @(posedge sclk);
        loadn = 1'b1;
        repeat (8) @(posedge sclk);

        for (taps = 0; taps < 128; taps = taps + 1) begin
            repeat (4) @(posedge sclk);
            for (line = 0; line < 3; line = line + 1) begin
                tap_ps = 20 + 5 * line;
                broken = 0;
                for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin
                    @(negedge sclk);
                    if (words[line] != 4'b0101 && words[line] != 4'b1010)
                        broken = broken + 1;
                    if (near_edge(taps, tap_ps))
                        signature = signature * 33 + words[line];
                end
                if (near_edge(taps, tap_ps)) begin
                    random_taps[line] = random_taps[line] + 1;
                    if (broken == 0) begin
                        $display("  %0d ps x %0d taps: no random sample inside the window",
                                 tap_ps, taps);
                        fail("clean samples inside the edge window");
                    end
                end else begin
                    clean_taps[line] = clean_taps[line] + 1;
                    if (broken != 0) begin
                        $display("  %0d ps x %0d taps: %0d of %0d words broken outside the window",
                                 tap_ps, taps, broken, WORDS);
                        fail("random samples outside the edge window");
                    end
                end
            end
            @(posedge sclk);
            move = 1'b1;
            @(posedge sclk);
            move = 1'b0;
        end

        for (line = 0; line < 3; line = line + 1)
            $display("%0d ps taps: %0d taps random, %0d clean, as the %0d ps window predicts",
                     20 + 5 * line, random_taps[line], clean_taps[line], WINDOW_PS);
        $display("signature %h", signature);

        #10 probe = 1'b1;
        probe_time = $realtime;
        #10;
        check_line(0, 2.540);
        check_line(1, 3.175);
        check_line(2, 3.810);
        check_line(3, 127 * full_line[3].delay.tap_ps / 1000.0);

        for (pair = 0; pair < 4; pair = pair + 1) begin
            $display("pair %0d: %0d changes, skew %0d ps", pair, skew_seen[pair], driver.skew_ps[pair]);
            if (skew_seen[pair] < 100 || skew_wrong[pair] != 0)
                fail("driver pair skew");
        end

        if (errors == 0)
            $display("PASS tb_io_edge");
        else
            $display("FAIL tb_io_edge: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
