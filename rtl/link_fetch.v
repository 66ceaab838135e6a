// Two-entry register after a FIFO read port, so the reader decides on flops.
`timescale 1ns / 1ps
`default_nettype none

module link_fetch #(
    parameter WIDTH = 36,
    parameter ADDR  = 10
) (
    input  wire             clk,
    input  wire             rst,

    input  wire [WIDTH-1:0] fifo_data,
    input  wire             fifo_empty,
    input  wire [ADDR:0]    fifo_level,
    input  wire             fifo_hold,
    output wire             fifo_pop,

    output reg  [WIDTH-1:0] data = {WIDTH{1'b0}},
    output wire             empty,
    output reg  [ADDR:0]    level = {(ADDR + 1){1'b0}},   // entries a cycle ago, these included
    output wire             hold,
    input  wire             pop
);

    // The FIFO head sits in the EBR output register, whose clock-to-out
    // leaves too little of a 160 MHz cycle for the frame decisions. Two
    // entries let the refill go ahead without looking at the reader's pop.
    reg [WIDTH-1:0] second = {WIDTH{1'b0}};
    reg [1:0]       count = 2'd0;

    wire fill = ~fifo_empty & ~count[1];

    assign fifo_pop = fill;
    assign empty    = (count == 2'd0);
    assign hold     = fifo_hold;

    always @(posedge clk) begin
        if (rst | fifo_hold)
            count <= 2'd0;
        else if (fill & ~pop)
            count <= count + 2'd1;
        else if (pop & ~fill)
            count <= count - 2'd1;
    end

    // ENTRIES
    // The second register loads on every refill, so the reader's pop, which
    // comes late in the cycle, reaches only the head register.
    always @(posedge clk) begin
        if (pop | empty)
            data <= count[1] ? second : fifo_data;
        if (fill)
            second <= fifo_data;
        level <= fifo_level + {{(ADDR - 1){1'b0}}, count};
    end

endmodule

`default_nettype wire
