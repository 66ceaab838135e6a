// Clause 22 MDIO master with MDC at clk_eth / 50.
`timescale 1ns / 1ps
`default_nettype none

module eth_mdio #(
    parameter HALF_PERIOD = 25
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] wdata,
    output reg         busy = 1'b0,
    output reg  [15:0] rdata = 16'd0,

    output reg         mdc = 1'b0,
    output reg         mdio_o = 1'b1,
    output reg         mdio_oe = 1'b0,
    input  wire        mdio_i
);

    wire mdio_in;

    cdc_sync sync_mdio (.clk(clk), .d(mdio_i), .q(mdio_in));

    reg [31:0] frame = 32'd0;         // after the preamble
    reg [5:0]  bit_count = 6'd0;
    reg [5:0]  phase = 6'd0;
    reg        reading = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            busy    <= 1'b0;
            mdc     <= 1'b0;
            mdio_o  <= 1'b1;
            mdio_oe <= 1'b0;
        end else if (!busy) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                // Start, opcode, addresses, turnaround, data
                frame     <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                              2'b10, read ? 16'd0 : wdata};
                reading   <= read;
                busy      <= 1'b1;
                bit_count <= 6'd0;
                phase     <= 6'd0;
            end
        end else begin
            phase <= phase + 6'd1;

            // Drive on the falling edge, 32 preamble ones first
            if (phase == 6'd0) begin
                mdc     <= 1'b0;
                mdio_o  <= ~bit_count[5] | frame[31];
                mdio_oe <= ~reading | (bit_count < 6'd46);
                if (bit_count[5])
                    frame <= {frame[30:0], 1'b0};
            end

            // The synchronizer delays mdio_i by two cycles, so this samples
            // the pin just before MDC rises.
            if (phase == HALF_PERIOD) begin
                mdc <= 1'b1;
                if (reading && bit_count >= 6'd48)
                    rdata <= {rdata[14:0], mdio_in};
            end

            if (phase == 2 * HALF_PERIOD - 1) begin
                phase     <= 6'd0;
                bit_count <= bit_count + 6'd1;
                if (bit_count == 6'd63) begin
                    busy    <= 1'b0;
                    mdc     <= 1'b0;
                    mdio_oe <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
