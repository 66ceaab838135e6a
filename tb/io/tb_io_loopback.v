// Link loopback through the I/O shell with pair skew, bit slip and a clock outage.
`timescale 1ns / 1ps
`default_nettype none

module tb_io_loopback;

    // STIMULUS CLOCK
    reg ref_clk = 1'b0;
    always #20 ref_clk = ~ref_clk;

    // DEVICE
    wire        tx_a_clk, tx_b_clk;
    wire [3:0]  tx_a_data, tx_b_data;
    wire        clk_tx, clk_rx_a, clk_rx_b, rst_tx, rst_rx_a, rst_rx_b;
    wire [15:0] rx_a_nibbles, rx_b_nibbles;
    wire [4:0]  domain_in_reset;
    reg  [3:0]  rx_a_bitslip = 4'd0, rx_b_bitslip = 4'd0;
    reg  [15:0] tx_word = 16'd0;
    reg         rx_a_clock_gate = 1'b1;
    wire        rx_a_clk = tx_a_clk & rx_a_clock_gate;
    wire [3:0]  rx_a_data, rx_b_data;
    wire        mdio;

    wrasse_io dut (
        .ref_clk(ref_clk), .frame_sync(1'b0),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data),
        .rx_b_clk(tx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
        .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(),
        .mdc(), .mdio(mdio), .phy_reset_n(),
        .clk_dp(), .clk_eth(), .clk_upd(), .clk_tx(clk_tx),
        .clk_rx_a(clk_rx_a), .clk_rx_b(clk_rx_b), .clk_rgmii_rx(),
        .rst_dp(), .rst_eth(), .rst_upd(), .rst_tx(rst_tx),
        .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b), .rst_rgmii_rx(),
        .soft_reset(5'd0), .pll_a_lock(), .pll_b_lock(), .domain_in_reset(domain_in_reset),
        .eth_mdc(1'b0), .eth_mdio_o(1'b0), .eth_mdio_oe(1'b0), .eth_mdio_i(), .eth_phy_reset_n(1'b1),
        .eth_tx_data(8'd0), .eth_tx_en(1'b0), .eth_tx_er(1'b0),
        .eth_rx_data(), .eth_rx_dv(), .eth_rx_er(),
        .frame_sync_dp(),
        .rx_a_nibbles(rx_a_nibbles), .rx_a_bitslip(rx_a_bitslip),
        .rx_a_delay_loadn({4{~rst_rx_a}}), .rx_a_delay_move(4'd0), .rx_a_delay_direction(4'd0),
        .rx_b_nibbles(rx_b_nibbles), .rx_b_bitslip(rx_b_bitslip),
        .rx_b_delay_loadn({4{~rst_rx_b}}), .rx_b_delay_move(4'd0), .rx_b_delay_direction(4'd0),
        .tx_a_nibbles(tx_word), .tx_b_nibbles(~tx_word));

    // BOARD SKEW
    // Pair p of link A lags by p bits plus 0.2 UI, link B by 3 - p bits plus
    // 0.35 UI. One bit is 2.0833 ns. The 21 DELAYF taps add 0.525 ns.
    reg corrupt = 1'b0;
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : wire_skew
            wire a_late, b_late;
            tb_wire_delay #(.DELAY_NS(2.0833 * pair + 0.4167)) skew_a (
                .A(tx_a_data[pair]), .Z(a_late));
            tb_wire_delay #(.DELAY_NS(2.0833 * (3 - pair) + 0.7292)) skew_b (
                .A(tx_b_data[pair]), .Z(b_late));
            assign rx_a_data[pair] = a_late ^ (corrupt && pair == 2);
            assign rx_b_data[pair] = b_late;
        end
    endgenerate

    // TRANSMIT PATTERN
    // 64 words of a 16-bit LFSR, repeated.
    reg [15:0] pattern [0:63];
    integer index;
    reg [15:0] lfsr;
    initial begin
        lfsr = 16'hACE1;
        for (index = 0; index < 64; index = index + 1) begin
            pattern[index] = lfsr;
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    end

    reg [5:0] tx_index = 6'd0;
    always @(posedge clk_tx) begin
        if (rst_tx) begin
            tx_index <= 6'd0;
            tx_word <= 16'd0;
        end else begin
            tx_index <= tx_index + 6'd1;
            tx_word <= pattern[tx_index];
        end
    end

    // RECEIVE ALIGNMENT AND CHECK
    // Each pair searches for its 16-nibble window in the pattern and slips one
    // bit at a time until it finds one, then checks every later nibble.
    integer errors = 0;

    task automatic report_error(input [8*40-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    function [3:0] expected(input integer position, input integer pair_index, input invert);
        reg [15:0] word;
        begin
            word = pattern[position % 64];
            if (invert)
                word = ~word;
            expected = word[4 * pair_index +: 4];
        end
    endfunction

    reg [63:0] a_history [0:3];
    reg [63:0] b_history [0:3];
    integer a_offset [0:3], b_offset [0:3];
    integer a_slips [0:3], b_slips [0:3];
    integer a_wait [0:3], b_wait [0:3];
    reg [3:0] a_locked = 4'd0, b_locked = 4'd0;
    reg       a_outage = 1'b0;      // from clock loss until rst_rx_a
    integer a_good = 0, b_good = 0;

    function integer find_offset(input [63:0] history, input integer pair_index, input invert);
        integer offset, position;
        reg hit;
        begin
            find_offset = -1;
            for (offset = 0; offset < 64; offset = offset + 1) begin
                hit = 1'b1;
                for (position = 0; position < 16; position = position + 1)
                    if (history[4 * (15 - position) +: 4] !=
                            expected(offset + position, pair_index, invert))
                        hit = 1'b0;
                if (hit && find_offset < 0)
                    find_offset = (offset + 15) % 64;
            end
        end
    endfunction

    integer p;
    initial begin
        for (p = 0; p < 4; p = p + 1) begin
            a_history[p] = 64'd0; b_history[p] = 64'd0;
            a_offset[p] = 0; b_offset[p] = 0;
            a_slips[p] = 0; b_slips[p] = 0;
            a_wait[p] = 0; b_wait[p] = 0;
        end
    end

    always @(posedge clk_rx_a) begin
        rx_a_bitslip <= 4'd0;
        if (rst_rx_a) begin
            a_outage <= 1'b0;
            a_locked <= 4'd0;
            a_good <= 0;
            for (p = 0; p < 4; p = p + 1) begin
                a_history[p] = 64'd0;
                a_slips[p] = 0;
                a_wait[p] = 20;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                a_history[p] = {a_history[p][59:0], rx_a_nibbles[4 * p +: 4]};
                if (a_locked[p]) begin
                    a_offset[p] = (a_offset[p] + 1) % 64;
                    if (rx_a_nibbles[4 * p +: 4] != expected(a_offset[p], p, 1'b0)) begin
                        if (!a_outage)
                            report_error("link A nibble mismatch");
                        a_locked[p] <= 1'b0;
                    end
                end else if (a_wait[p] > 0) begin
                    a_wait[p] = a_wait[p] - 1;
                end else begin
                    a_offset[p] = find_offset(a_history[p], p, 1'b0);
                    if (a_offset[p] >= 0) begin
                        a_locked[p] <= 1'b1;
                        $display("link A pair %0d aligned after %0d slips", p, a_slips[p]);
                    end else if (a_slips[p] == 8) begin
                        report_error("link A pair never aligned");
                        a_slips[p] = 0;
                    end else begin
                        rx_a_bitslip[p] <= 1'b1;
                        a_slips[p] = a_slips[p] + 1;
                        a_wait[p] = 20;
                    end
                end
            end
            if (&a_locked)
                a_good <= a_good + 1;
        end
    end

    always @(posedge clk_rx_b) begin
        rx_b_bitslip <= 4'd0;
        if (rst_rx_b) begin
            b_locked <= 4'd0;
            b_good <= 0;
            for (p = 0; p < 4; p = p + 1) begin
                b_history[p] = 64'd0;
                b_slips[p] = 0;
                b_wait[p] = 20;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                b_history[p] = {b_history[p][59:0], rx_b_nibbles[4 * p +: 4]};
                if (b_locked[p]) begin
                    b_offset[p] = (b_offset[p] + 1) % 64;
                    if (rx_b_nibbles[4 * p +: 4] != expected(b_offset[p], p, 1'b1)) begin
                        report_error("link B nibble mismatch");
                        b_locked[p] <= 1'b0;
                    end
                end else if (b_wait[p] > 0) begin
                    b_wait[p] = b_wait[p] - 1;
                end else begin
                    b_offset[p] = find_offset(b_history[p], p, 1'b1);
                    if (b_offset[p] >= 0) begin
                        b_locked[p] <= 1'b1;
                        $display("link B pair %0d aligned after %0d slips", p, b_slips[p]);
                    end else if (b_slips[p] == 8) begin
                        report_error("link B pair never aligned");
                        b_slips[p] = 0;
                    end else begin
                        rx_b_bitslip[p] <= 1'b1;
                        b_slips[p] = b_slips[p] + 1;
                        b_wait[p] = 20;
                    end
                end
            end
            if (&b_locked)
                b_good <= b_good + 1;
        end
    end

    // SEQUENCE
    integer b_before;
    reg     saw_in_reset, saw_reset;
    initial begin
        saw_in_reset = 1'b0;
        saw_reset = 1'b0;

        // both links aligned and clean for 1,000 words
        wait (a_good >= 1000 && b_good >= 1000);
        $display("both links clean for 1000 words at %0t", $time);
        if (a_slips[0] == a_slips[1] && a_slips[1] == a_slips[2] && a_slips[2] == a_slips[3])
            report_error("skew did not need different slips");

        // optional wire fault, which the checker must catch
        if ($test$plusargs("corrupt")) begin
            @(posedge clk_rx_a);
            corrupt = 1'b1;
            repeat (2) @(posedge clk_rx_a);
            corrupt = 1'b0;
            repeat (20) @(posedge clk_rx_a);
        end

        // forwarded clock of link A lost for 3 us
        b_before = b_good;
        a_outage = 1'b1;
        rx_a_clock_gate = 1'b0;
        fork
            begin : watch_status
                repeat (3000) begin
                    #1;
                    if (domain_in_reset[2])
                        saw_in_reset = 1'b1;
                end
            end
        join
        if (!saw_in_reset)
            report_error("clk_rx_a loss not reported");
        if (domain_in_reset[3])
            report_error("link B domain in reset");
        rx_a_clock_gate = 1'b1;
        fork
            begin : watch_reset
                repeat (20000) begin
                    #1;
                    if (rst_rx_a)
                        saw_reset = 1'b1;
                end
            end
        join
        if (!saw_reset)
            report_error("rst_rx_a not asserted after the outage");
        wait (a_good >= 500);
        if (b_good < b_before + 2000)
            report_error("link B interrupted by link A outage");
        if (domain_in_reset != 5'd0)
            report_error("a domain still in reset");

        $display("link A relocked at %0t, link B clean for %0d words", $time, b_good);
        if (errors == 0)
            $display("PASS tb_io_loopback");
        else
            $display("FAIL tb_io_loopback: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_io_loopback: time-out");
        $finish;
    end

endmodule

`default_nettype wire
