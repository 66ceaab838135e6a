// Behavioural model of the ECP5 PLL, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module EHXPLLL #(
    // The full parameter list of the primitive is kept, and the model ignores
    // trims, output muxes, lock modes, standby and dynamic phase.
    // verilator lint_off UNUSEDPARAM
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
    // verilator lint_on UNUSEDPARAM
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output reg  LOCK = 1'b0,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Not modelled: dynamic phase steps, standby, output enables, jitter and
    // the loop response. CLKFB is assumed wired to the FEEDBK_PATH output.
    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
                    PHASELOADREG, STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS,
                    ENCLKOS2, ENCLKOS3};
    // verilator lint_on UNUSEDSIGNAL

    // FREQUENCY PLAN
    // String parameters compare at their own lengths.
    // verilator lint_off WIDTHEXPAND
    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    // verilator lint_on WIDTHEXPAND
    localparam integer LOCK_CYCLES = 64;   // reference cycles from start to LOCK

    real ref_period = 0.0;     // ns, measured
    real vco_period = 0.0;     // ns
    real start_time = 0.0;     // a reference edge that every output is phased to
    realtime last_edge = 0.0;
    integer stable_edges = 0;
    reg running = 1'b0;

    // Outputs are numbered 0 to 3 for CLKOP, CLKOS, CLKOS2 and CLKOS3.
    function integer out_div(input integer index);
        out_div = index == 0 ? CLKOP_DIV : index == 1 ? CLKOS_DIV :
                  index == 2 ? CLKOS2_DIV : CLKOS3_DIV;
    endfunction

    function real out_phase(input integer index);
        out_phase = index == 0 ? CLKOP_CPHASE + CLKOP_FPHASE / 8.0 :
                    index == 1 ? CLKOS_CPHASE + CLKOS_FPHASE / 8.0 :
                    index == 2 ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
                                 CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endfunction

    // BENCH CONTROL
    // A testbench can stretch the period of one output, in thousandths of
    // the nominal one, or stop it (scale 0), from a plusarg such as
    // +tb_top.dut.io.clocks.pll_b.CLKOS=3000 or by setting scale[] at run
    // time. Scale 1000 is the primitive.
    integer scale [0:3];
    reg [8*160-1:0] bench_name;
    reg [8*200-1:0] bench_format;
    integer bench_index, bench_value;

    initial begin
        $sformat(bench_name, "%m");
        for (bench_index = 0; bench_index < 4; bench_index = bench_index + 1) begin
            scale[bench_index] = 1000;
            $sformat(bench_format, "%0s.%0s=%%d", bench_name,
                     bench_index == 0 ? "CLKOP" : bench_index == 1 ? "CLKOS" :
                     bench_index == 2 ? "CLKOS2" : "CLKOS3");
            if ($value$plusargs(bench_format, bench_value))
                scale[bench_index] = bench_value;
        end
    end

    initial begin
        if (FEEDBACK_INDEX < 0) begin
            $display("ERROR: EHXPLLL model %m does not support FEEDBK_PATH %s", FEEDBK_PATH);
            $finish;
        end
    end

    // LOCK
    always @(posedge CLKI or posedge RST) begin
        if (RST && PLLRST_ENA == "ENABLED") begin
            running <= 1'b0;
            LOCK <= 1'b0;
            stable_edges <= 0;
        end else if (CLKI) begin
            if (stable_edges > 1 && ($realtime - last_edge > 1.01 * ref_period ||
                                     $realtime - last_edge < 0.99 * ref_period)) begin
                running <= 1'b0;
                LOCK <= 1'b0;
                stable_edges <= 0;
            end else begin
                if (stable_edges < LOCK_CYCLES)
                    stable_edges <= stable_edges + 1;
                if (stable_edges == LOCK_CYCLES - 1)
                    check_and_start($realtime - last_edge);
            end
            ref_period <= $realtime - last_edge;
            last_edge <= $realtime;
        end
    end

    // A reference that stops drops LOCK within two periods.
    always begin
        #1;
        if (running && $realtime - last_edge > 2.0 * ref_period) begin
            running = 1'b0;
            LOCK = 1'b0;
            stable_edges = 0;
        end
    end

    task check_and_start(input real period);
        real pfd_mhz, vco_mhz;
        begin
            pfd_mhz = 1000.0 / (period * CLKI_DIV);
            vco_mhz = pfd_mhz * CLKFB_DIV * out_div(FEEDBACK_INDEX);
            if (pfd_mhz < 3.125 || pfd_mhz > 400.0 || vco_mhz < 400.0 || vco_mhz > 800.0) begin
                $display("ERROR: EHXPLLL model %m: PFD %f MHz or VCO %f MHz out of range",
                         pfd_mhz, vco_mhz);
                $finish;
            end
            vco_period = 1000.0 / vco_mhz;
            start_time = $realtime + period;
            running <= 1'b1;
            LOCK <= 1'b1;
        end
    endtask

    // OUTPUTS
    // The feedback output is aligned to the reference. Every other output
    // follows it by the difference of the CPHASE + FPHASE / 8 settings, in
    // VCO periods.
    // Edges are counted from an origin that moves only when the bench
    // changes the scale, so an unscaled output keeps its absolute edge times.
    task automatic run_output(input integer index);
        real period, offset, rise, origin, stretched;
        integer count, applied;
        begin
            period = vco_period * out_div(index);
            offset = (out_phase(index) - out_phase(FEEDBACK_INDEX)) * vco_period;
            while (offset < 0.0)
                offset = offset + period;
            count = 0;
            applied = 1000;
            stretched = period;
            origin = start_time + offset;
            rise = origin;
            while (running) begin
                // Edge times are absolute, so a wait can be zero.
                // verilator lint_off ZERODLY
                if (scale[index] != applied) begin
                    while (running && scale[index] == 0)
                        #(period);
                    applied = scale[index];
                    stretched = applied == 1000 ? period : period * applied / 1000.0;
                    origin = rise > $realtime ? rise : $realtime;
                    count = 0;
                    rise = origin;
                end
                #(rise - $realtime);
                if (running)
                    drive(index, 1'b1);
                #(rise + stretched / 2.0 - $realtime);
                // verilator lint_on ZERODLY
                drive(index, 1'b0);
                count = count + 1;
                rise = origin + count * stretched;
            end
            drive(index, 1'b0);
        end
    endtask

    task drive(input integer index, input value);
        case (index)
            0: CLKOP = value;
            1: CLKOS = value;
            2: CLKOS2 = value;
            default: CLKOS3 = value;
        endcase
    endtask

    always begin
        wait (running);
        if (CLKOP_ENABLE == "ENABLED") run_output(0); else wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS_ENABLE == "ENABLED") run_output(1); else wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS2_ENABLE == "ENABLED") run_output(2); else wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS3_ENABLE == "ENABLED") run_output(3); else wait (!running);
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = FEEDBACK_INDEX == 1 ? CLKOS : FEEDBACK_INDEX == 2 ? CLKOS2 :
                      FEEDBACK_INDEX == 3 ? CLKOS3 : CLKOP;

endmodule

`default_nettype wire
