// Measures how soon a register access held at a crossing reaches its domain's bus.
`timescale 1ns / 1ps
`default_nettype none

module tb_access_probe #(
    parameter NAME = "clk_dp"
) (
    input  wire        src_clk,
    input  wire        src_hold,        // crossing source side held for a unit reset
    input  wire        src_waiting,     // the access waits in the crossing for src_ready
    input  wire        src_ready,
    input  wire        src_launch,      // the handshake takes the request in this cycle
    input  wire        dst_clk,
    input  wire        dst_rst,
    input  wire        dst_hold,
    input  wire        toggle_at_dst,   // request toggle after its synchronizer
    input  wire        answer_toggle,
    input  wire        serving,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr
);

    // An armed probe follows the next access. The source can launch it in
    // the first source cycle with the access waiting, the crossing ready and
    // the destination out of reset, and the crossing can show it on the bus one clock after the first
    // destination cycle with the crossing out of reset and hold and the
    // request toggle across. Any cycle beyond those is idle and fails.
    reg     armed = 1'b0;
    reg     waited = 1'b0;          // the access met the crossing in hold
    reg     launched = 1'b0;
    integer source_cycle = -1;      // source cycles since it could first launch
    integer source_idle = -1;
    integer dst_cycle = -1;         // destination cycles since it could first present
    integer dst_idle = -1;
    integer since_release = -1;     // destination cycles since its reset released
    integer present_cycle = -1;
    reg     was_reset = 1'b0;
    integer results = 0;

    task automatic arm;
        begin
            armed = 1'b1;
            waited = 1'b0;
            launched = 1'b0;
            source_cycle = -1;
            source_idle = -1;
            dst_cycle = -1;
            dst_idle = -1;
            present_cycle = -1;
        end
    endtask

    always @(posedge src_clk) begin
        if (armed && !launched) begin
            if (src_waiting && src_hold)
                waited = 1'b1;
            // A domain without a clock cannot hold its side of the crossing,
            // so src_ready alone does not show that the request could go.
            if (source_cycle < 0 && src_waiting && src_ready && !dst_rst)
                source_cycle = 0;
            if (src_launch) begin
                launched = 1'b1;
                source_idle = source_cycle;
            end else if (source_cycle >= 0) begin
                source_cycle = source_cycle + 1;
            end
        end
    end

    always @(posedge dst_clk) begin
        was_reset <= dst_rst;
        if (dst_rst)
            since_release = -1;
        else if (was_reset)
            since_release = 1;
        else if (since_release >= 0)
            since_release = since_release + 1;

        if (armed && launched) begin
            if (bus_valid) begin
                dst_idle = dst_cycle - 1;
                present_cycle = since_release;
                armed = 1'b0;
                results = results + 1;
                if (tb_top.report != 0)
                    $fwrite(tb_top.report, "access %0s %0s %05x %0d %0d %0d %0d\n", NAME,
                            bus_write ? "write" : "read", bus_addr, waited, source_idle,
                            dst_idle, present_cycle);
                $display("%0s first access (%0s %05x): waited %0d, source idle %0d, destination idle %0d, %0d cycles after release",
                         NAME, bus_write ? "write" : "read", bus_addr, waited, source_idle,
                         dst_idle, present_cycle);
                if (!waited)
                    tb_top.fail("first access did not wait at the crossing");
                if (source_idle != 0 || dst_idle != 0)
                    tb_top.fail("first access not presented in the first possible cycle");
            end else if (dst_cycle >= 0) begin
                dst_cycle = dst_cycle + 1;
            end else if (!dst_rst && !dst_hold && !serving && toggle_at_dst != answer_toggle) begin
                dst_cycle = 1;
            end
        end
    end

endmodule

`default_nettype wire
