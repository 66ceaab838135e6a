// Behavioural model of the ECP5 4:1 input gearbox, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module IDDRX2F #(
    // GSR is kept for the primitive's parameter list and not modelled.
    // verilator lint_off UNUSEDPARAM
    parameter GSR = "ENABLED"
    // verilator lint_on UNUSEDPARAM
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3 = 1'b0,
    output reg  Q2 = 1'b0,
    output reg  Q1 = 1'b0,
    output reg  Q0 = 1'b0
);

    // EDGE WINDOW
    // A sample taken less than half the window before or after a change of D
    // reads a random bit. The window comes from +edge_window_ps (300 by
    // default), and a testbench can give one instance its own by setting
    // window_ps. The random bits follow +edge_seed and the instance name, so
    // a run repeats.
    localparam integer DEFAULT_WINDOW_PS = 300;
    integer window_ps = -1;             // bench override, -1 keeps the plusarg
    integer plusarg_window_ps = DEFAULT_WINDOW_PS;
    integer seed = 1;
    reg [8*256-1:0] path;
    integer index;

    initial begin
        if (!$value$plusargs("edge_window_ps=%d", plusarg_window_ps))
            plusarg_window_ps = DEFAULT_WINDOW_PS;
        if (!$value$plusargs("edge_seed=%d", seed))
            seed = 1;
        $sformat(path, "%m");
        for (index = 255; index >= 0; index = index - 1)
            seed = seed * 31 + {24'd0, path[8 * index +: 8]};
    end

    // CHANGES OF D
    realtime last_change = -1.0e6;
    realtime first_after = 0.0;
    realtime sample_time = 0.0;
    reg      changed_after = 1'b0;
    reg      waiting = 1'b0;

    // verilator lint_off BLKSEQ
    always @(posedge D or negedge D) begin
        if (waiting && !changed_after) begin
            first_after = $realtime;
            changed_after = 1'b1;
        end
        last_change = $realtime;
    end

    // SAMPLING
    // D is sampled on both ECLK edges. A change after a sample is seen only
    // later, so each sample is settled at the next ECLK edge and the history
    // runs one sample behind the pin. The word select below takes one bit
    // back to make up for it. A word closes on the ECLK rising edge at which
    // SCLK rises, which holds when SCLK comes from a CLKDIVF on the same
    // ECLK. Q0 is the earliest bit of the word and Q3 the latest.
    reg [6:0] history = 7'd0;   // newest settled sample in bit 0
    reg [3:0] word = 4'd0;
    reg [1:0] offset = 2'd0;    // word boundary moved by ALIGNWD, in bits
    reg       sample = 1'b0;
    reg       near_before = 1'b0;
    reg       settled;
    real      half_ns;

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            history <= 7'd0;
            word <= 4'd0;
            waiting = 1'b0;
        end else begin
            half_ns = ((window_ps >= 0) ? window_ps : plusarg_window_ps) / 2000.0;

            // settle the previous sample
            settled = sample;
            // A runt ECLK pulse settles a sample before half a window has
            // passed, and a change of D may still follow, so it reads random.
            if (waiting && (near_before || $realtime - sample_time < half_ns
                            || (changed_after && first_after - sample_time < half_ns)))
                settled = ($random(seed) & 1) != 0;
            history <= {history[5:0], settled};
            if (ECLK && !SCLK)
                word <= {history[3 - offset], history[4 - offset],
                         history[5 - offset], history[6 - offset]};

            // take this one
            sample = D;
            sample_time = $realtime;
            near_before = $realtime - last_change < half_ns;
            changed_after = 1'b0;
            waiting = 1'b1;
        end
    end
    // verilator lint_on BLKSEQ

    // Each ALIGNWD pulse moves the boundary one bit later. The silicon
    // behaviour of this pin is not documented in what we have; the design
    // ties it low.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            {Q3, Q2, Q1, Q0} <= 4'd0;
            offset <= 2'd0;
        end else begin
            {Q3, Q2, Q1, Q0} <= word;
            if (ALIGNWD)
                offset <= offset + 2'd1;
        end
    end

endmodule

`default_nettype wire
