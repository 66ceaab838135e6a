// Complex multiply of one lane on four block multipliers, with the sum stage behind them.
`timescale 1ns / 1ps
`default_nettype none

module proj_mult (
    input  wire               clk,
    input  wire signed [17:0] x_re,
    input  wire signed [17:0] x_im,
    input  wire signed [17:0] q_re,
    input  wire signed [17:0] q_im,
    input  wire               conjugate,    // with the products: conj(q) x, else q x
    output reg  signed [36:0] sum_re,
    output reg  signed [36:0] sum_im
);

    // PRODUCTS
    // Each multiplier registers its operands, pipeline and product inside the
    // block, so the products come three cycles after x and q.
    wire signed [35:0] product_0, product_1, product_2, product_3;

    mult18_reg #(.PIPELINE(1)) mult_0 (.clk(clk), .ce(1'b1), .a(x_re), .b(q_re), .p(product_0));
    mult18_reg #(.PIPELINE(1)) mult_1 (.clk(clk), .ce(1'b1), .a(x_im), .b(q_im), .p(product_1));
    mult18_reg #(.PIPELINE(1)) mult_2 (.clk(clk), .ce(1'b1), .a(x_im), .b(q_re), .p(product_2));
    mult18_reg #(.PIPELINE(1)) mult_3 (.clk(clk), .ce(1'b1), .a(x_re), .b(q_im), .p(product_3));

    // SUMS
    always @(posedge clk) begin
        if (conjugate) begin
            sum_re <= product_0 + product_1;
            sum_im <= product_2 - product_3;
        end else begin
            sum_re <= product_0 - product_1;
            sum_im <= product_2 + product_3;
        end
    end

endmodule

`default_nettype wire
