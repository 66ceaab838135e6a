// Registered copies of one domain reset, one per unit, each of the same depth.
`timescale 1ns / 1ps
`default_nettype none

module reset_tree #(
    parameter COPIES       = 1,
    parameter DEPTH        = 2,
    parameter ASYNC_ASSERT = 0
) (
    input  wire              clk,
    input  wire              rst_in,
    output wire [COPIES-1:0] rst_out
);

    // Each copy keeps its own flops, so that the placer can put each chain
    // beside its unit and no reset net crosses the die. A chain is its own
    // kept module because synthesis would merge equal flops.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : branch
            reset_chain #(.DEPTH(DEPTH), .ASYNC_ASSERT(ASYNC_ASSERT)) chain (
                .clk(clk), .rst_in(rst_in), .rst_out(rst_out[copy]));
        end
    endgenerate

endmodule

`default_nettype wire
