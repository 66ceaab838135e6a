// Testbench of upd_rsqrt against fixed.rsqrt over every bit length of the norm.
`timescale 1ns / 1ps
`default_nettype none

module rsqrt_tb;

    parameter CASES = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.556 clk = ~clk;

    reg         start = 1'b0;
    reg  [40:0] norm = 41'd0;
    wire        done;
    wire [17:0] scale;
    wire [4:0]  shift;

    upd_rsqrt dut (
        .clk(clk), .rst(rst), .start(start), .norm(norm),
        .done(done), .scale(scale), .shift(shift));

    reg [63:0] vectors [0:CASES-1];
    reg [1023:0] case_file;
    integer number;
    integer errors = 0;
    integer wait_cycles;

    initial begin
        if (!$value$plusargs("cases=%s", case_file)) begin
            $display("FAIL no +cases= file given");
            $finish;
        end
        $readmemh(case_file, vectors);

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (number = 0; number < CASES; number = number + 1) begin
            @(posedge clk);
            start <= 1'b1;
            norm  <= vectors[number][63:23];
            @(posedge clk);
            start <= 1'b0;
            wait_cycles = 0;
            while (!done && wait_cycles < 100) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!done || scale !== vectors[number][22:5] || shift !== vectors[number][4:0]) begin
                if (errors < 8)
                    $display("FAIL norm %0d: y %0d p %0d, expected y %0d p %0d",
                             norm, scale, shift, vectors[number][22:5], vectors[number][4:0]);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS %0d norms", CASES);
        else
            $display("FAIL %0d of %0d norms", errors, CASES);
        $finish;
    end

endmodule

`default_nettype wire
