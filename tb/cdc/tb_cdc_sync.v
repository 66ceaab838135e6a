// Cycle checks of cdc_sync and cdc_reset_sync against an asynchronous source.
`timescale 1ns / 1ps
`default_nettype none

module tb_cdc_sync;

    localparam WIDTH = 5;

    integer seed = 1;
    integer errors = 0;
    integer shown = 0;

    task report;
        input [8*64-1:0] kind;
        input integer a;
        input integer b;
        begin
            if (shown < 20)
                $display("%0t ERROR %0s: %0d %0d", $time, kind, a, b);
            shown = shown + 1;
            errors = errors + 1;
        end
    endtask

    // CLOCK
    reg clk = 1'b0;
    reg run = 1'b1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        #3.3;
        forever begin
            #4.165;
            if (run)
                clk = ~clk;
        end
    end

    // DEVICES UNDER TEST
    reg  [WIDTH-1:0] level = {WIDTH{1'b0}};
    wire [WIDTH-1:0] level_sync;
    reg              rst_in = 1'b1;
    wire             rst_out;

    cdc_sync #(.WIDTH(WIDTH)) dut_sync (.clk(clk), .d(level), .q(level_sync));
    cdc_reset_sync dut_reset (.clk(clk), .rst_in(rst_in), .rst_out(rst_out));

    // Supervised-domain variant beside the plain one, on the same request.
    reg  supervised_in = 1'b1;
    wire supervised_out, plain_out;

    cdc_reset_sync #(.ASYNC_ASSERT(1)) dut_supervised (
        .clk(clk), .rst_in(supervised_in), .rst_out(supervised_out));
    cdc_reset_sync dut_plain (.clk(clk), .rst_in(supervised_in), .rst_out(plain_out));

    // reset as the domain logic samples it
    reg supervised_seen = 1'b0;
    reg plain_seen = 1'b0;

    always @(posedge clk) begin
        supervised_seen <= supervised_out;
        plain_seen      <= plain_out;
    end

    // Input changes land 1 to 7 ns after an edge, never on one.
    always @(posedge clk) begin
        #(1.0 + ({$random(seed)} % 600) / 100.0);
        if ({$random(seed)} % 3 == 0)
            level = $random(seed);
    end

    // REFERENCE PIPELINES
    // sampled[n] is the input seen at the n-th most recent edge.
    reg [WIDTH-1:0] sampled [0:3];
    reg [3:0]       reset_sampled = 4'b1111;
    integer         edges = 0;
    integer         index;

    always @(posedge clk) begin
        for (index = 3; index > 0; index = index - 1)
            sampled[index] = sampled[index - 1];
        sampled[0] = level;
        reset_sampled = {reset_sampled[2:0], rst_in};
        edges = edges + 1;
    end

    // Outputs are checked in the middle of the low phase.
    always @(negedge clk) begin
        if (edges >= 2 && level_sync !== sampled[1])
            report("cdc_sync output is not the input two edges back", level_sync, sampled[1]);
        if (edges >= 4) begin
            if (reset_sampled[2:0] == 3'b111 && !rst_out)
                report("rst_out low three edges after rst_in rose", edges, 0);
            if (reset_sampled[2:0] == 3'b000 && rst_out)
                report("rst_out high three edges after rst_in fell", edges, 0);
            if (reset_sampled[3:0] == 4'b1100 && !rst_out)
                report("rst_out released before the third edge", edges, 0);
        end
    end

    // rst_out only changes at a clock edge
    reg clock_edge = 1'b0;

    always @(posedge clk) begin
        clock_edge = 1'b1;
        #0.5 clock_edge = 1'b0;
    end

    always @(rst_out)
        if (!clock_edge && $time > 0)
            report("rst_out changed away from a clock edge", rst_out, 0);

    // MAIN SEQUENCE
    integer round;

    initial begin
        // asserted from power-up, before the first edge
        #1;
        if (rst_out !== 1'b1)
            report("rst_out not asserted at power-up", rst_out, 0);
        #40 rst_in = 1'b0;

        // random pulses of the reset request, some shorter than a cycle
        for (round = 0; round < 400; round = round + 1) begin
            #(20 + {$random(seed)} % 200);
            rst_in = 1'b1;
            #(1 + {$random(seed)} % 40);
            rst_in = 1'b0;
        end

        // a request during a stopped clock acts only when the clock returns
        #100;
        @(negedge clk);
        run = 1'b0;
        #20 rst_in = 1'b1;
        #200;
        if (rst_out !== 1'b0)
            report("rst_out rose without a clock", rst_out, 0);
        run = 1'b1;
        #100 rst_in = 1'b0;
        #100;

        // supervised variant: asserted at once, released on the third edge
        @(negedge clk);
        supervised_in = 1'b0;
        repeat (2) @(posedge clk);
        #0.5;
        if (supervised_out !== 1'b1)
            report("supervised rst_out released before the third edge", edges, 0);
        @(posedge clk);
        #0.5;
        if (supervised_out !== 1'b0)
            report("supervised rst_out not released at the third edge", edges, 0);
        #2.1 supervised_in = 1'b1;
        #0.5;
        if (supervised_out !== 1'b1)
            report("supervised rst_out not asserted without an edge", edges, 0);
        @(negedge clk);
        supervised_in = 1'b0;
        repeat (4) @(posedge clk);

        // A clock that stops and returns: the request rises while the clock is
        // away, and the first edge after it returns must already see reset.
        // The plain synchronizer misses that edge and the next.
        @(negedge clk);
        run = 1'b0;
        #50 supervised_in = 1'b1;
        #1;
        if (supervised_out !== 1'b1)
            report("supervised rst_out not asserted while the clock is stopped", edges, 0);
        #300 run = 1'b1;
        @(posedge clk);
        #0.5;
        if (supervised_seen !== 1'b1)
            report("first edge of the returning clock did not see reset", edges, 0);
        if (plain_seen !== 1'b0)
            report("plain synchronizer saw reset at the first returning edge", edges, 0);
        @(posedge clk);
        #0.5;
        if (plain_seen !== 1'b0)
            report("plain synchronizer saw reset at the second returning edge", edges, 0);
        @(posedge clk);
        #0.5;
        if (plain_seen !== 1'b1)
            report("plain synchronizer not in reset at the third returning edge", edges, 0);
        @(negedge clk);
        supervised_in = 1'b0;
        #100;

        $display("edges %0d", edges);
        if (errors == 0)
            $display("PASS cdc_sync and cdc_reset_sync");
        else
            $display("FAIL cdc_sync and cdc_reset_sync: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
