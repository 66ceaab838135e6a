// PLLs, clock supervision and the per-domain reset tree.
`timescale 1ns / 1ps
`default_nettype none

module clock_reset (
    input  wire       ref_clk,

    output wire       clk_dp,
    output wire       clk_eth,
    output wire       clk_eth90,
    output wire       clk_upd,
    output wire       eclk_tx,          // PLL B 240 MHz, edge clock source
    input  wire       clk_tx,
    input  wire       clk_rx_a,
    input  wire       clk_rx_b,
    input  wire       clk_rgmii_rx,

    output wire       tx_eclk_stop,     // to the ECLKSYNCB and CLKDIVF pins
    output wire       tx_div_reset,
    output wire       rx_a_eclk_stop,
    output wire       rx_a_div_reset,
    output wire       rx_b_eclk_stop,
    output wire       rx_b_div_reset,

    input  wire [4:0] soft_reset,       // clk_eth
    output wire       pll_a_lock,       // clk_eth
    output wire       pll_b_lock,       // clk_eth
    output wire [4:0] domain_in_reset,  // clk_eth
    output wire [4:0] domain_request,   // clk_eth, registered

    output wire       rst_dp,
    output wire       rst_eth,
    output wire       rst_upd,
    output wire       rst_tx,
    output wire       rst_rx_a,
    output wire       rst_rx_b,
    output wire       rst_rgmii_rx
);

    // Unused PLL outputs are left open.
    // verilator lint_off PINCONNECTEMPTY

    // PLL A
    // Settings derived from ecppll -i 25 -o 125 --clkout1 125 --phase1 90,
    // with CLKOP_DIV raised from 5 to 6 to run the VCO at 750 MHz.
    wire lock_a;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(3),
        .CLKOS2_FPHASE(0)
    ) pll_a (
        .CLKI(ref_clk), .CLKFB(clk_eth),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_eth), .CLKOS(clk_eth90), .CLKOS2(clk_dp), .CLKOS3(),
        .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B
    // The reference pin feeds only the upper-left PLL directly, so PLL B takes
    // it from a primary clock. Settings derived from ecppll -i 25 -o 240, with
    // CLKOP_DIV raised from 2 to 3 so that the 720 MHz VCO also gives 90 MHz.
    wire ref_global;
    wire lock_b;

    DCCA reference_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_global));

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(48),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(8),
        .CLKOS_CPHASE(1),
        .CLKOS_FPHASE(0)
    ) pll_b (
        .CLKI(ref_global), .CLKFB(eclk_tx),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(eclk_tx), .CLKOS(clk_upd), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // verilator lint_on PINCONNECTEMPTY

    // ETHERNET DOMAIN
    cdc_reset_sync eth_reset (.clk(clk_eth), .rst_in(~lock_a), .rst_out(rst_eth));

    cdc_sync #(.WIDTH(2)) lock_sync (
        .clk(clk_eth), .d({lock_b, lock_a}), .q({pll_b_lock, pll_a_lock}));

    reg [4:0] soft_held = 5'd0;

    always @(posedge clk_eth) begin
        if (rst_eth)
            soft_held <= 5'd0;
        else
            soft_held <= soft_reset;
    end

    // CLOCK SUPERVISION
    // Channels 0 to 2 watch clk_rx_a, clk_rx_b and clk_tx. Each divides its
    // clock by eight in its own domain, and clk_eth looks for edges of that.
    // A channel whose clock has been steady for 64 edges stops its edge clock,
    // pulses the CLKDIVF reset, restarts the edge clock and then releases its
    // domain. A channel that sees no edge for 63 cycles starts again.
    localparam [2:0] LOST = 3'd0, STOPPING = 3'd1, DIVIDER_RESET = 3'd2,
                     RESTARTING = 3'd3, SETTLING = 3'd4, RUNNING = 3'd5;

    wire [2:0] watched_clock = {clk_tx, clk_rx_b, clk_rx_a};
    wire [2:0] activity_at_eth;
    wire       lock_b_at_eth = pll_b_lock;
    wire [2:0] eclk_stop;
    wire [2:0] div_reset;
    wire [2:0] clock_ready;

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : supervise

            // Runs from power-up only. It must keep counting while its own
            // domain is held in reset, because it is what releases that reset.
            wire       activity_reset;
            reg  [2:0] activity = 3'd0;

            cdc_reset_sync activity_power_up (
                .clk(watched_clock[channel]), .rst_in(1'b0), .rst_out(activity_reset));

            always @(posedge watched_clock[channel]) begin
                if (activity_reset)
                    activity <= 3'd0;
                else
                    activity <= activity + 3'd1;
            end

            cdc_sync activity_sync (
                .clk(clk_eth), .d(activity[2]), .q(activity_at_eth[channel]));

            reg       stop = 1'b0;
            reg       divider = 1'b0;
            reg       ready = 1'b0;
            reg       activity_seen = 1'b0;
            reg [5:0] quiet = 6'd0;
            reg [6:0] edges = 7'd0;
            reg [4:0] count = 5'd0;
            reg [2:0] state = LOST;
            wire      edge_seen = activity_at_eth[channel] ^ activity_seen;
            wire      timeout = quiet == 6'd63;
            wire      supply_ok = channel == 2 ? lock_b_at_eth : 1'b1;

            always @(posedge clk_eth) begin
                if (rst_eth) begin
                    activity_seen <= 1'b0;
                    quiet <= 6'd0;
                    edges <= 7'd0;
                    count <= 5'd0;
                    state <= LOST;
                    stop <= 1'b0;
                    divider <= 1'b0;
                    ready <= 1'b0;
                end else begin
                    activity_seen <= activity_at_eth[channel];
                    if (edge_seen || state == STOPPING || state == DIVIDER_RESET ||
                            state == RESTARTING)
                        quiet <= 6'd0;
                    else if (!timeout)
                        quiet <= quiet + 6'd1;
                    count <= count + 5'd1;

                    case (state)
                        LOST: begin
                            if (timeout || !supply_ok)
                                edges <= 7'd0;
                            else if (edge_seen)
                                edges <= edges + 7'd1;
                            if (edges == 7'd64) begin
                                state <= STOPPING;
                                stop <= 1'b1;
                                count <= 5'd0;
                            end
                        end
                        STOPPING:
                            if (count == 5'd7) begin
                                state <= DIVIDER_RESET;
                                divider <= 1'b1;
                                count <= 5'd0;
                            end
                        DIVIDER_RESET:
                            if (count == 5'd7) begin
                                state <= RESTARTING;
                                divider <= 1'b0;
                                count <= 5'd0;
                            end
                        RESTARTING:
                            if (count == 5'd7) begin
                                state <= SETTLING;
                                stop <= 1'b0;
                                count <= 5'd0;
                            end
                        SETTLING:
                            if (count == 5'd31) begin
                                state <= RUNNING;
                                ready <= 1'b1;
                            end
                        RUNNING:
                            if (timeout || !supply_ok) begin
                                state <= LOST;
                                edges <= 7'd0;
                                ready <= 1'b0;
                            end
                        default:
                            state <= LOST;
                    endcase
                end
            end

            assign eclk_stop[channel] = stop;
            assign div_reset[channel] = divider;
            assign clock_ready[channel] = ready;
        end
    endgenerate

    assign rx_a_eclk_stop = eclk_stop[0];
    assign rx_a_div_reset = div_reset[0];
    assign rx_b_eclk_stop = eclk_stop[1];
    assign rx_b_div_reset = div_reset[1];
    assign tx_eclk_stop = eclk_stop[2];
    assign tx_div_reset = div_reset[2];

    // RESET REQUESTS
    // Bit order of register 0x000002: clk_dp, clk_upd, clk_rx_a, clk_rx_b,
    // clk_tx. Lock enters unregistered, because clk_eth is not trustworthy
    // while PLL A is unlocked.
    reg [4:0] request = 5'b11111;

    always @(posedge clk_eth) begin
        if (rst_eth)
            request <= 5'b11111;
        else
            request <= soft_held | {~clock_ready[2] | ~lock_b_at_eth, ~clock_ready[1],
                                    ~clock_ready[0], 2'b00};
    end

    cdc_reset_sync dp_reset (
        .clk(clk_dp), .rst_in(~lock_a | request[0]), .rst_out(rst_dp));
    cdc_reset_sync upd_reset (
        .clk(clk_upd), .rst_in(~lock_b | request[1]), .rst_out(rst_upd));

    // The supervised domains assert their reset without a clock, so that a
    // returning clock starts in reset. Their only memories are crossing FIFOs,
    // which are cleared as a unit. PLL B lock reaches rst_tx only through the
    // registered request, because a glitch on rst_in would set the flops.
    cdc_reset_sync #(.ASYNC_ASSERT(1)) rx_a_reset (
        .clk(clk_rx_a), .rst_in(request[2]), .rst_out(rst_rx_a));
    cdc_reset_sync #(.ASYNC_ASSERT(1)) rx_b_reset (
        .clk(clk_rx_b), .rst_in(request[3]), .rst_out(rst_rx_b));
    cdc_reset_sync #(.ASYNC_ASSERT(1)) tx_reset (
        .clk(clk_tx), .rst_in(request[4]), .rst_out(rst_tx));
    cdc_reset_sync rgmii_rx_reset (
        .clk(clk_rgmii_rx), .rst_in(~lock_a), .rst_out(rst_rgmii_rx));

    // STATUS
    // A domain counts as in reset from its request until its own reset has
    // been seen to end, so a domain without a clock stays in reset.
    // rst_dp and rst_upd leave a LUT, so the synchronizer takes a flop copy
    // of each. The copy releases a cycle later, which the status can afford.
    wire [4:0] reset_at_eth;
    reg        dp_in_reset = 1'b1;
    reg        upd_in_reset = 1'b1;

    always @(posedge clk_dp)
        dp_in_reset <= rst_dp;

    always @(posedge clk_upd)
        upd_in_reset <= rst_upd;

    cdc_sync #(.WIDTH(5)) reset_sync (
        .clk(clk_eth), .d({rst_tx, rst_rx_b, rst_rx_a, upd_in_reset, dp_in_reset}), .q(reset_at_eth));

    assign domain_request  = request;
    assign domain_in_reset = request | reset_at_eth | {~pll_b_lock, 2'b00, ~pll_b_lock, 1'b0};

endmodule

`default_nettype wire
