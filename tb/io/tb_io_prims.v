// Cycle behaviour of the primitive models: bit order, latency, slips and stops.
`timescale 1ns / 1ps
`default_nettype none

module tb_io_prims;

    integer errors = 0;

    task automatic fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // EDGE CLOCK, 240 MHz
    reg fast = 1'b0;
    always #2.0833 fast = ~fast;

    reg  stop = 1'b0, div_reset = 1'b0, div_align = 1'b0, iddr_align = 1'b0;
    wire eclk, sclk;

    ECLKSYNCB edge_sync (.ECLKI(fast), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_reset), .ALIGNWD(div_align), .CDIVX(sclk));

    // 4:1 GEARBOX LOOP
    reg  [3:0] sent = 4'd0;          // {D3, D2, D1, D0}
    wire       line, line_late;
    wire [3:0] got;                  // {Q3, Q2, Q1, Q0}

    ODDRX2F serializer (
        .SCLK(sclk), .ECLK(eclk), .RST(1'b0),
        .D0(sent[0]), .D1(sent[1]), .D2(sent[2]), .D3(sent[3]), .Q(line));
    tb_wire_delay #(.DELAY_NS(0.5)) trace (.A(line), .Z(line_late));
    IDDRX2F deserializer (
        .D(line_late), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(iddr_align),
        .Q0(got[0]), .Q1(got[1]), .Q2(got[2]), .Q3(got[3]));

    // Words are a counter, so every word is distinct over 16 cycles.
    reg [3:0] sent_history [0:15];
    integer   cycle = 0, latency = -1, index;

    always @(posedge sclk) begin
        sent <= sent + 4'd1;
        for (index = 15; index > 0; index = index - 1)
            sent_history[index] <= sent_history[index - 1];
        sent_history[0] <= sent;
        cycle = cycle + 1;
    end

    // With +bad_order the check expects Q3 = D0, which must fail.
    reg bad_order = 1'b0;
    function [3:0] as_received(input [3:0] word);
        as_received = bad_order ? {word[0], word[1], word[2], word[3]} : word;
    endfunction

    // bit stream of the words sent, earliest bit first: D0, D1, D2, D3
    function [3:0] shifted(input integer words_back, input integer bits);
        reg [7:0] pair;
        begin
            pair = {sent_history[words_back - 1], sent_history[words_back]};
            shifted = pair[bits +: 4];
        end
    endfunction

    // DELAY LINE
    reg  probe = 1'b0;
    wire probe_late;
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (
        .A(probe), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(probe_late), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */

    // 2:1 REGISTERS AT 125 MHz
    // The capture clock lags the launch clock by 90 degrees, as RXC does.
    reg  slow = 1'b0;
    always #4 slow = ~slow;
    wire slow90;
    tb_wire_delay #(.DELAY_NS(2.0)) quarter (.A(slow), .Z(slow90));
    reg  [1:0] pair_sent = 2'd0;
    wire       pair_line, pair_late;
    wire [1:0] pair_got;
    reg  [1:0] pair_history [0:3];

    ODDRX1F out_register (.SCLK(slow), .RST(1'b0), .D0(pair_sent[0]), .D1(pair_sent[1]), .Q(pair_line));
    tb_wire_delay #(.DELAY_NS(0.5)) pair_trace (.A(pair_line), .Z(pair_late));
    IDDRX1F in_register (.D(pair_late), .SCLK(slow90), .RST(1'b0), .Q0(pair_got[0]), .Q1(pair_got[1]));

    always @(posedge slow) begin
        pair_sent <= pair_sent + 2'd1;
        pair_history[3] <= pair_history[2];
        pair_history[2] <= pair_history[1];
        pair_history[1] <= pair_history[0];
        pair_history[0] <= pair_sent;
    end

    // SEQUENCE
    realtime rise_time, fall_time, low_start;
    real     shortest;
    integer  lag, good, pair_lag;
    initial begin
        bad_order = $test$plusargs("bad_order");
        for (index = 0; index < 16; index = index + 1)
            sent_history[index] = 4'd0;
        for (index = 0; index < 4; index = index + 1)
            pair_history[index] = 2'd0;
        repeat (40) @(posedge sclk);

        // latency and bit order. Edge-aligned data sampled on the launching
        // edges arrives one bit late: Q0 holds D3 of the previous word and
        // Q3..Q1 hold D2..D0.
        for (lag = 1; lag < 8 && latency < 0; lag = lag + 1) begin
            good = 0;
            repeat (8) begin
                @(negedge sclk);
                if (got == as_received(shifted(lag, 3)))
                    good = good + 1;
            end
            if (good == 8)
                latency = lag;
        end
        if (latency < 0)
            fail("gearbox loop never matched");
        else
            $display("ODDRX2F to IDDRX2F: one bit late, Q0 earliest, %0d SCLK cycles from D to Q",
                     latency);

        // IDDRX2F ALIGNWD moves the boundary one bit later, word for word now
        @(negedge sclk);
        iddr_align = 1'b1;
        @(negedge sclk);
        iddr_align = 1'b0;
        repeat (4) @(negedge sclk);
        good = 0;
        repeat (8) begin
            @(negedge sclk);
            if (got == shifted(latency, 4))
                good = good + 1;
        end
        if (good != 8)
            fail("IDDRX2F ALIGNWD did not slip one bit");
        else
            $display("IDDRX2F ALIGNWD: one bit per pulse");

        // CLKDIVF ALIGNWD holds SCLK for one extra ECLK cycle, once
        @(posedge sclk);
        rise_time = $realtime;
        #1 div_align = 1'b1;
        @(posedge eclk);
        #1 div_align = 1'b0;
        good = 0;
        repeat (6) begin
            @(posedge sclk);
            if ($realtime - rise_time > 12.49 && $realtime - rise_time < 12.51)
                good = good + 1;
            else if ($realtime - rise_time < 8.33 || $realtime - rise_time > 8.34)
                good = good + 10;
            rise_time = $realtime;
        end
        if (good != 1)
            fail("CLKDIVF ALIGNWD did not stretch exactly one SCLK period");
        else
            $display("CLKDIVF ALIGNWD: one SCLK period of 12.5 ns, then 120 MHz");

        // ECLKSYNCB STOP: output low, no pulse shorter than half a period
        shortest = 100.0;
        fork
            begin : pulses
                repeat (200) begin
                    @(posedge eclk);
                    rise_time = $realtime;
                    @(negedge eclk);
                    if ($realtime - rise_time < shortest)
                        shortest = $realtime - rise_time;
                end
            end
            begin : stopper
                #13.3 stop = 1'b1;
                #101.7 if (eclk !== 1'b0)
                    fail("ECLKSYNCB output not low while stopped");
                low_start = $realtime;
                #0.1 stop = 1'b0;
            end
        join
        $display("ECLKSYNCB STOP: shortest high pulse %f ns", shortest);
        if (shortest < 2.08)
            fail("ECLKSYNCB made a runt pulse");

        // CLKDIVF RST holds SCLK low
        @(posedge eclk);
        div_reset = 1'b1;
        repeat (6) begin
            @(posedge eclk);
            #0.1 if (sclk !== 1'b0)
                fail("SCLK not low during CLKDIVF RST");
        end
        div_reset = 1'b0;

        // DELAYF at its build-time value: 40 taps of 25 ps
        #10 probe = 1'b1;
        rise_time = $realtime;
        @(posedge probe_late);
        $display("DELAYF 40 taps: %f ns", $realtime - rise_time);
        if ($realtime - rise_time < 0.999 || $realtime - rise_time > 1.001)
            fail("DELAYF delay is not 40 x 25 ps");

        // IDDRX1F and ODDRX1F: Q0 = D0 (rising edge), Q1 = D1
        pair_lag = -1;
        for (lag = 1; lag < 4 && pair_lag < 0; lag = lag + 1) begin
            good = 0;
            repeat (8) begin
                @(negedge slow90);
                if (pair_got == pair_history[lag - 1])
                    good = good + 1;
            end
            if (good == 8)
                pair_lag = lag;
        end
        if (pair_lag < 0)
            fail("ODDRX1F to IDDRX1F never matched");
        else
            $display("ODDRX1F to IDDRX1F: Q0 = D0, Q1 = D1, %0d cycles", pair_lag);

        if (errors == 0)
            $display("PASS tb_io_prims");
        else
            $display("FAIL tb_io_prims: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
