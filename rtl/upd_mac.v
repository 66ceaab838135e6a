// Complex multiply-accumulate on 18-bit I and Q operands.
`timescale 1ns / 1ps
`default_nettype none

module upd_mac (
    input  wire               clk,
    input  wire signed [17:0] x_re,    // taken by the multiplier input registers
    input  wire signed [17:0] x_im,
    input  wire signed [17:0] y_re,
    input  wire signed [17:0] y_im,
    input  wire               conj,    // use conj(x), one cycle after the operands
    input  wire               first,   // start a new sum, one cycle after the operands
    output reg  signed [36:0] sum_re = 37'sd0,
    output reg  signed [36:0] sum_im = 37'sd0,
    output reg  signed [41:0] acc_re = 42'sd0,
    output reg  signed [41:0] acc_im = 42'sd0
);

    // PRODUCTS
    // Each multiplier registers its operands and its product, so the
    // products come two cycles after the operands.
    wire signed [35:0] re_re, im_im, re_im, im_re;

    mult18_reg #(.PIPELINE(0), .FABRIC(1)) multiply_re_re (
        .clk(clk), .ce(1'b1), .a(x_re), .b(y_re), .p(re_re));
    mult18_reg #(.PIPELINE(0), .FABRIC(1)) multiply_im_im (
        .clk(clk), .ce(1'b1), .a(x_im), .b(y_im), .p(im_im));
    mult18_reg #(.PIPELINE(0), .FABRIC(1)) multiply_re_im (
        .clk(clk), .ce(1'b1), .a(x_re), .b(y_im), .p(re_im));
    mult18_reg #(.PIPELINE(0), .FABRIC(1)) multiply_im_re (
        .clk(clk), .ce(1'b1), .a(x_im), .b(y_re), .p(im_re));

    reg conj_product = 1'b0;
    reg first_product = 1'b0;
    reg first_sum = 1'b0;

    always @(posedge clk) begin
        conj_product  <= conj;
        first_product <= first;
    end

    // COMBINE
    always @(posedge clk) begin
        if (conj_product) begin
            sum_re <= re_re + im_im;
            sum_im <= re_im - im_re;
        end else begin
            sum_re <= re_re - im_im;
            sum_im <= re_im + im_re;
        end
        first_sum <= first_product;
    end

    // ACCUMULATE
    always @(posedge clk) begin
        if (first_sum) begin
            acc_re <= {{5{sum_re[36]}}, sum_re};
            acc_im <= {{5{sum_im[36]}}, sum_im};
        end else begin
            acc_re <= acc_re + {{5{sum_re[36]}}, sum_re};
            acc_im <= acc_im + {{5{sum_im[36]}}, sum_im};
        end
    end

endmodule

`default_nettype wire
