// Times of forwarded-clock stops and returns, reset releases and lock changes of one receiver.
`timescale 1ns / 1ps
`default_nettype none

module tb_lock_probe #(
    parameter NAME = "a"
) (
    input  wire link_clk,           // forwarded clock pin
    input  wire clk_rx,
    input  wire rst_rx,
    input  wire lock
);

    // CLOCK STOP AND RETURN
    // A gap of more than 100 ns between rising edges is a stop, as the clock
    // supervision sees it. Both ends are written when the clock returns.
    realtime last_edge = -1.0;

    always @(posedge link_clk) begin
        if (last_edge >= 0.0 && $realtime - last_edge > 100.0 && tb_top.report != 0)
            $fwrite(tb_top.report, "lockprobe %0s stop %0.3f %0.3f\n", NAME, last_edge,
                    $realtime);
        last_edge = $realtime;
    end

    // RESET AND LOCK
    reg was_reset = 1'b1;
    reg was_locked = 1'b0;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            was_reset <= 1'b1;
        end else begin
            was_reset <= 1'b0;
            if (was_reset && tb_top.report != 0)
                $fwrite(tb_top.report, "lockprobe %0s release %0.3f\n", NAME, $realtime);
        end
    end

    always @(posedge clk_rx) begin
        if (lock !== was_locked && tb_top.report != 0)
            $fwrite(tb_top.report, "lockprobe %0s %0s %0.3f\n", NAME, lock ? "lock" : "loss",
                    $realtime);
        was_locked <= lock;
    end

endmodule

`default_nettype wire
