// One registered copy of a domain reset.
`timescale 1ns / 1ps
`default_nettype none

(* keep_hierarchy *)
module reset_chain #(
    parameter DEPTH        = 2,
    parameter ASYNC_ASSERT = 0        // 1: rst_in sets the chain without a clock
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    reg [DEPTH-1:0] stage = {DEPTH{1'b1}};

    generate
        if (ASYNC_ASSERT) begin : asynchronous
            // For a domain whose clock can stop, so its units see reset on
            // the first edge of a returning clock, as its root does.
            always @(posedge clk or posedge rst_in)
                if (rst_in)
                    stage <= {DEPTH{1'b1}};
                else
                    stage <= stage << 1;
        end else if (DEPTH == 1) begin : single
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
