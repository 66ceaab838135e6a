// Register stage of the projection input and broadcast trees, kept as its own instance.
`timescale 1ns / 1ps
`default_nettype none

(* keep_hierarchy *)
module proj_fork #(
    parameter CONTROL_WIDTH = 1,
    parameter DATA_WIDTH    = 1
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire [CONTROL_WIDTH-1:0] control_d,      // valids and enables, reset
    input  wire [DATA_WIDTH-1:0]    data_d,
    output reg  [CONTROL_WIDTH-1:0] control_q,
    output reg  [DATA_WIDTH-1:0]    data_q
);

    always @(posedge clk) begin
        if (rst)
            control_q <= {CONTROL_WIDTH{1'b0}};
        else
            control_q <= control_d;
    end

    always @(posedge clk)
        data_q <= data_d;

endmodule

`default_nettype wire
