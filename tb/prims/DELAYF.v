// Behavioural model of the ECP5 adjustable input delay, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter real TAP_PS = 0.0         // tap size, 0 takes +delayf_tap_ps or 25 ps
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z = 1'b0,
    output wire CFLAG
);

    // The tap size of the silicon is not known here, so it is a setting. An
    // instance takes TAP_PS if it is set, then +delayf_tap_ps, then 25 ps,
    // and a testbench can change tap_ps of one instance while it runs.
    // The preset modes depend on silicon figures that are not modelled, so
    // only USER_DEFINED is accepted.
    localparam integer DEPTH = 64;
    real tap_ps = 25.0;

    initial begin
        if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127) begin
            $display("ERROR: DELAYF model %m needs DEL_MODE \"USER_DEFINED\" and DEL_VALUE 0 to 127");
            $finish;
        end
        if (TAP_PS > 0.0)
            tap_ps = TAP_PS;
        else if (!$value$plusargs("delayf_tap_ps=%f", tap_ps))
            tap_ps = 25.0;
        if (tap_ps <= 0.0) begin
            $display("ERROR: DELAYF model %m needs a tap size above 0 ps");
            $finish;
        end
    end

    // TAP CONTROL
    // LOADN low holds the build-time value. With LOADN high, the falling edge
    // of MOVE steps the delay one tap, up for DIRECTION 0 and down for 1, and
    // the step stops at either end of the line. CFLAG flags that end for the
    // direction of the last step.
    reg [6:0] tap = DEL_VALUE[6:0];
    reg       down = 1'b0;

    assign CFLAG = down ? (tap == 7'd0) : (tap == 7'd127);

    always @(negedge MOVE or negedge LOADN) begin
        if (!LOADN) begin
            tap  <= DEL_VALUE[6:0];
            down <= 1'b0;
        end else begin
            down <= DIRECTION;
            if (!DIRECTION && tap != 7'd127)
                tap <= tap + 7'd1;
            else if (DIRECTION && tap != 7'd0)
                tap <= tap - 7'd1;
        end
    end

    // The primitive leaves DIRECTION unspecified while MOVE is high, so a
    // change there stops the run.
    always @(DIRECTION) begin
        if (MOVE === 1'b1) begin
            $display("ERROR: DELAYF model %m DIRECTION changed while MOVE was high");
            $finish;
        end
    end

    // DELAY LINE
    // Transport delay through an event queue, because Verilator drops events
    // of an intra-assignment delay that overlap in flight. An edge that would
    // overtake the previous one after a step down leaves together with it
    // instead.
    realtime due [0:DEPTH - 1];
    reg      level [0:DEPTH - 1];
    realtime last_due = 0.0;
    integer  head = 0;
    integer  tail = 0;
    event    pushed;

    always @(A) begin
        if ((tail + 1) % DEPTH == head) begin
            $display("ERROR: DELAYF model %m queue overflow");
            $finish;
        end
        due[tail] = $realtime + tap * tap_ps / 1000.0;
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
