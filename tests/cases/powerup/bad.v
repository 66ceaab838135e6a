// A flag without a power-up value that reaches registers no reset clears.
`timescale 1ns / 1ps
`default_nettype none

module powerup_bad (
    input  wire       clk,
    input  wire       start,
    input  wire [7:0] value,
    output reg        pending = 1'b0,
    output reg  [7:0] kept = 8'd0,
    output reg  [7:0] guarded = 8'd0
);

    // RESET
    reg [1:0] stage = 2'b11;
    wire      rst = stage[1];

    always @(posedge clk)
        stage <= {stage[0], 1'b0};

    // SOURCES
    // valid is cleared by reset but has no power-up value, figure has neither.
    reg       valid;
    reg [7:0] figure;

    always @(posedge clk) begin
        if (rst)
            valid <= 1'b0;
        else
            valid <= start;
        if (start)
            figure <= value;
    end

    // STICKY STATE
    always @(posedge clk)
        if (valid) begin
            pending <= 1'b1;
            kept    <= figure;
        end

    // GATED STATE
    reg armed = 1'b0;

    always @(posedge clk) begin
        armed <= start & ~rst;
        if (armed)
            guarded <= figure;
    end

endmodule

`default_nettype wire
