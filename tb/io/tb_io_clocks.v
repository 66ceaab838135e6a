// PLL frequencies and phase, per-domain soft resets and an RGMII loopback.
`timescale 1ns / 1ps
`default_nettype none

module tb_io_clocks;

    reg ref_clk = 1'b0;
    always #20 ref_clk = ~ref_clk;

    // DEVICE
    wire        clk_dp, clk_eth, clk_upd, clk_tx, clk_rx_a, clk_rx_b, clk_rgmii_rx;
    wire        rst_dp, rst_eth, rst_upd, rst_tx, rst_rx_a, rst_rx_b, rst_rgmii_rx;
    wire        tx_a_clk, tx_b_clk, pll_a_lock, pll_b_lock;
    wire [3:0]  tx_a_data, tx_b_data;
    wire [4:0]  domain_in_reset;
    reg  [4:0]  soft_reset = 5'd0;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rxc, rx_ctl;
    wire [3:0]  rxd;
    reg  [7:0]  eth_tx_data = 8'd0;
    reg         eth_tx_en = 1'b0, eth_tx_er = 1'b0;
    wire [7:0]  eth_rx_data;
    wire        eth_rx_dv, eth_rx_er;
    wire        mdio;

    wrasse_io dut (
        .ref_clk(ref_clk), .frame_sync(1'b0),
        .rx_a_clk(tx_a_clk), .rx_a_data(tx_a_data),
        .rx_b_clk(tx_b_clk), .rx_b_data(tx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(), .mdio(mdio), .phy_reset_n(),
        .clk_dp(clk_dp), .clk_eth(clk_eth), .clk_upd(clk_upd), .clk_tx(clk_tx),
        .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b), .clk_rgmii_rx(clk_rgmii_rx),
        .rst_dp(rst_dp), .rst_eth(rst_eth), .rst_upd(rst_upd), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(rst_rgmii_rx),
        .soft_reset(soft_reset), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .domain_in_reset(domain_in_reset),
        .eth_mdc(1'b0), .eth_mdio_o(1'b0), .eth_mdio_oe(1'b0), .eth_mdio_i(), .eth_phy_reset_n(1'b1),
        .eth_tx_data(eth_tx_data), .eth_tx_en(eth_tx_en), .eth_tx_er(eth_tx_er),
        .eth_rx_data(eth_rx_data), .eth_rx_dv(eth_rx_dv), .eth_rx_er(eth_rx_er),
        .frame_sync_dp(),
        .rx_a_nibbles(), .rx_a_bitslip(4'd0), .rx_b_nibbles(), .rx_b_bitslip(4'd0),
        .rx_a_delay_loadn(4'hF), .rx_a_delay_move(4'd0), .rx_a_delay_direction(4'd0),
        .rx_b_delay_loadn(4'hF), .rx_b_delay_move(4'd0), .rx_b_delay_direction(4'd0),
        .tx_a_nibbles(16'h1234), .tx_b_nibbles(16'h5678));

    // RGMII LOOPBACK, 0.5 ns of trace each way
    tb_wire_delay #(.DELAY_NS(0.5)) trace_clock (.A(rgmii_txc), .Z(rxc));
    tb_wire_delay #(.DELAY_NS(0.5)) trace_ctl (.A(rgmii_tx_ctl), .Z(rx_ctl));
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : trace
            tb_wire_delay #(.DELAY_NS(0.5)) data (.A(rgmii_txd[bit_index]), .Z(rxd[bit_index]));
        end
    endgenerate

    integer errors = 0;

    task automatic fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // FREQUENCY AND PHASE
    // The period is the mean over 256 rising edges and must be within 1 ps
    // of the plan.
    task automatic measure(input integer which, input real expected_ns,
                           input [8*16-1:0] name);
        realtime first, last;
        real period;
        integer count;
        begin
            count = 0;
            first = 0.0;
            last = 0.0;
            while (count <= 256) begin
                case (which)
                    0: @(posedge clk_dp);
                    1: @(posedge clk_eth);
                    2: @(posedge dut.clk_eth90);
                    3: @(posedge clk_upd);
                    4: @(posedge dut.eclk_tx);
                    5: @(posedge clk_tx);
                    default: @(posedge clk_rx_a);
                endcase
                if (count == 0)
                    first = $realtime;
                last = $realtime;
                count = count + 1;
            end
            period = (last - first) / 256.0;
            $display("%0s period %f ns, %f MHz", name, period, 1000.0 / period);
            if (period < expected_ns - 0.001 || period > expected_ns + 0.001)
                fail({name, " period off plan"});
        end
    endtask

    real upd_expected;
    realtime eth_edge, eth90_edge;
    initial begin
        upd_expected = $test$plusargs("wrong_upd") ? 1000.0 / 96.0 : 1000.0 / 90.0;
        wait (pll_a_lock && pll_b_lock);
        $display("both PLLs locked at %0t", $time);
        measure(0, 8.0, "clk_dp");
        measure(1, 8.0, "clk_eth");
        measure(2, 8.0, "clk_eth90");
        measure(3, upd_expected, "clk_upd");
        measure(4, 1000.0 / 240.0, "eclk_tx");
        measure(5, 1000.0 / 120.0, "clk_tx");
        measure(6, 1000.0 / 120.0, "clk_rx_a");

        @(posedge clk_eth);
        eth_edge = $realtime;
        @(posedge dut.clk_eth90);
        eth90_edge = $realtime;
        $display("clk_eth90 follows clk_eth by %f ns", eth90_edge - eth_edge);
        if (eth90_edge - eth_edge < 1.999 || eth90_edge - eth_edge > 2.001)
            fail("clk_eth90 not 90 degrees after clk_eth");
    end

    // SOFT RESETS
    // Each bit of register 0x000002 alone, in order clk_dp, clk_upd, clk_rx_a,
    // clk_rx_b, clk_tx.
    wire [4:0] domain_reset = {rst_tx, rst_rx_b, rst_rx_a, rst_upd, rst_dp};
    reg  [4:0] seen_reset;
    integer bit_number;
    reg     soft_done = 1'b0;
    always @(posedge clk_dp or posedge clk_upd or posedge clk_rx_a or posedge clk_rx_b or
             posedge clk_tx)
        seen_reset = seen_reset | domain_reset;

    initial begin
        seen_reset = 5'd0;
        wait (domain_in_reset == 5'd0 && !rst_eth && !rst_rgmii_rx);
        $display("every domain out of reset at %0t", $time);
        if (^{domain_reset, rst_eth, rst_rgmii_rx, domain_in_reset, pll_a_lock, pll_b_lock,
              eth_rx_data, eth_rx_dv, eth_rx_er, clk_tx, clk_rx_a, clk_rx_b} === 1'bx)
            fail("unknown control output after reset");
        if (domain_reset != 5'd0)
            fail("a domain reset still asserted");
        for (bit_number = 0; bit_number < 5; bit_number = bit_number + 1) begin
            @(posedge clk_eth);
            seen_reset = 5'd0;
            soft_reset = 5'd1 << bit_number;
            repeat (40) @(posedge clk_eth);
            if (domain_in_reset != soft_reset)
                fail("domain_in_reset does not follow the soft reset");
            if (seen_reset != soft_reset)
                fail("soft reset reached the wrong domains");
            soft_reset = 5'd0;
            repeat (40) @(posedge clk_eth);
            if (domain_in_reset != 5'd0 || domain_reset != 5'd0)
                fail("domain stays in reset after the soft reset");
        end
        soft_done = 1'b1;
        $display("soft resets checked one domain at a time");
    end

    // RGMII
    // 64 bytes with one error byte, sent on clk_eth and compared on
    // clk_rgmii_rx.
    integer sent = 0, received = 0, errors_seen = 0;
    always @(posedge clk_rgmii_rx) begin
        if (!rst_rgmii_rx && eth_rx_dv) begin
            if (eth_rx_data != received[7:0] * 8'd37)
                fail("RGMII byte mismatch");
            if (eth_rx_er)
                errors_seen = errors_seen + 1;
            received = received + 1;
        end
    end

    initial begin
        wait (!rst_eth && !rst_rgmii_rx);
        repeat (20) @(posedge clk_eth);
        while (sent < 64) begin
            @(posedge clk_eth);
            eth_tx_en <= 1'b1;
            eth_tx_er <= sent == 40;
            eth_tx_data <= sent[7:0] * 8'd37;
            sent = sent + 1;
        end
        @(posedge clk_eth);
        eth_tx_en <= 1'b0;
        eth_tx_er <= 1'b0;
    end

    // END
    initial begin
        #60000;
        if (!soft_done)
            fail("soft reset sequence did not finish");
        if (received != 64 || errors_seen != 1)
            fail("RGMII loopback lost bytes or the error flag");
        $display("RGMII: %0d bytes, %0d flagged", received, errors_seen);
        if (errors == 0)
            $display("PASS tb_io_clocks");
        else
            $display("FAIL tb_io_clocks: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
