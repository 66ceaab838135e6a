// One registered copy of a domain reset.
`timescale 1ns / 1ps
`default_nettype none

(* keep_hierarchy *)
module reset_chain #(
    parameter DEPTH = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    reg [DEPTH-1:0] stage = {DEPTH{1'b1}};

    generate
        if (DEPTH == 1) begin : single
            always @(posedge clk)
                stage <= rst_in;
        end else begin : shift
            always @(posedge clk)
                stage <= {stage[DEPTH-2:0], rst_in};
        end
    endgenerate

    assign rst_out = stage[DEPTH-1];

endmodule

`default_nettype wire
