// One registered multiplier with its operand and result flops, for the region-constraint test.
module region_top (
    input  wire               clk,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output reg  signed [35:0] q
);

    reg  signed [17:0] a_held, b_held;
    wire signed [35:0] p;

    always @(posedge clk) begin
        a_held <= a;
        b_held <= b;
        q      <= p;
    end

    mult18_reg multiplier (.clk(clk), .ce(1'b1), .a(a_held), .b(b_held), .p(p));

endmodule
