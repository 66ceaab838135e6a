// Reset synchronizer that releases in its own clock.
`timescale 1ns / 1ps
`default_nettype none

module cdc_reset_sync #(
    parameter ASYNC_ASSERT = 0        // 1: rst_in sets the flops without a clock
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [2:0] stage = 3'b111;

    generate
        if (ASYNC_ASSERT) begin : asynchronous
            // For a domain whose clock can stop. The first edge of a returning
            // clock must already see reset. rst_in must come from a register,
            // because any glitch on it resets the domain.
            always @(posedge clk or posedge rst_in)
                if (rst_in)
                    stage <= 3'b111;
                else
                    stage <= {stage[1:0], 1'b0};

            // All three stages set together and clear from the first, so the
            // last stage alone is the reset. It leaves a flop and not a LUT,
            // because rst_tx runs from here to the serializers at the far
            // corner of the die.
            assign rst_out = stage[2];
        end else begin : synchronous
            // Assertion is synchronous too, so that no reset edge reaches a
            // retained memory's enable or address untimed. A domain without a
            // clock therefore enters reset only when its clock returns.
            always @(posedge clk)
                stage <= {stage[1:0], rst_in};

            assign rst_out = stage[2] | stage[1];
        end
    endgenerate

endmodule

`default_nettype wire
