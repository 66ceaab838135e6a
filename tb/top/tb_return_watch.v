// Watches one supervised domain from the return of its clock to its reset release.
`timescale 1ns / 1ps
`default_nettype none

module tb_return_watch #(
    parameter NAME = "clk_rx_a",
    parameter real GAP_NS = 100.0
) (
    input  wire       clk,
    input  wire       rst,
    input  wire [1:0] writes,           // FIFO write enable, memory write
    input  wire [7:0] pins
);

    realtime last_edge = 0.0;
    reg      watching = 1'b0;
    reg      seen_reset = 1'b0;
    integer  returns = 0;
    integer  edges = 0;                 // edges of the current return
    integer  reset_edge = -1;           // first edge that saw the reset
    integer  write_edges = 0;
    integer  pin_changes = 0;
    integer  released = 0;

    task automatic note;
        begin
            if (tb_top.report != 0)
                $fwrite(tb_top.report, "return %0s %0d %0d %0d %0d\n", NAME, returns, released,
                        write_edges, pin_changes);
        end
    endtask

    always @(posedge clk) begin
        if (last_edge > 0.0 && $realtime - last_edge > GAP_NS && !watching) begin
            watching = 1'b1;
            seen_reset = 1'b0;
            returns = returns + 1;
            edges = 0;
            reset_edge = -1;
            $display("%0s returns at %0t ns", NAME, $time);
        end
        last_edge = $realtime;
        if (watching) begin
            edges = edges + 1;
            if (rst && !seen_reset) begin
                seen_reset = 1'b1;
                reset_edge = edges;
            end
            if (!rst && seen_reset) begin
                watching = 1'b0;
                released = released + 1;
                $display("%0s reset seen from edge %0d of its return, released at edge %0d",
                         NAME, reset_edge, edges);
            end else if (writes != 2'd0) begin
                write_edges = write_edges + 1;
                if (write_edges <= 4) begin
                    $display("%0s write %b at edge %0d of its return", NAME, writes, edges);
                    tb_top.fail("write in a domain whose clock has returned, before its reset released");
                end
            end
        end
    end

    always @(pins) begin
        if (watching) begin
            pin_changes = pin_changes + 1;
            if (pin_changes <= 4)
                tb_top.fail("outgoing pin change before the reset of a returned clock released");
        end
    end

endmodule

`default_nettype wire
