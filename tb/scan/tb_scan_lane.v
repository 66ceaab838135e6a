// Board trace of one data pair with its own skew and a window of random edge timing.
`timescale 1ns / 1ps
`default_nettype none

module tb_scan_lane #(
    parameter real SKEW_NS   = 0.0,
    parameter real WINDOW_NS = 0.0,     // each edge lands anywhere in this window
    parameter integer SEED   = 1
) (
    input  wire A,
    output reg  Z = 1'b0
);

    localparam integer DEPTH = 64;

    initial begin
        if (SKEW_NS < WINDOW_NS / 2.0) begin
            $display("ERROR: tb_scan_lane %m needs a skew of at least half the window");
            $finish;
        end
    end

    // Transport delay through an event queue, as in tb_wire_delay, with a
    // random part drawn for every edge. Two edges in one time step (the
    // first cycle) could swap, so an edge never leaves before the one ahead.
    realtime due [0:DEPTH - 1];
    reg      level [0:DEPTH - 1];
    integer  head = 0;
    integer  tail = 0;
    integer  state = SEED;
    realtime last_due = 0.0;
    event    pushed;

    function real jitter;
        input integer draw;
        jitter = WINDOW_NS * ((draw % 1000) / 999.0 - 0.5);
    endfunction

    always @(A) begin
        if ((tail + 1) % DEPTH == head) begin
            $display("ERROR: tb_scan_lane %m queue overflow");
            $finish;
        end
        state = state * 1103515245 + 12345;
        due[tail] = $realtime + SKEW_NS + jitter((state >>> 8) & 32'h7FFFFF);
        if (due[tail] < last_due)
            due[tail] = last_due;
        last_due = due[tail];
        level[tail] = A;
        tail = (tail + 1) % DEPTH;
        -> pushed;
    end

    always begin
        if (head == tail) begin
            @(pushed);
        end else begin
            // Due times are absolute, so a wait can be zero.
            // verilator lint_off ZERODLY
            #(due[head] - $realtime);
            // verilator lint_on ZERODLY
            Z <= level[head];
            head = (head + 1) % DEPTH;
        end
    end

endmodule

`default_nettype wire
