// Testbench that drives frames into eth_port and checks every response byte.
`timescale 1ns / 1ps
`default_nettype none

module tb_eth_port;

    localparam PHY_RESET_CYCLES = 20000;
    localparam TIMEOUT = 4096;

    localparam [3:0] T_END = 4'd0, T_BYTE = 4'd1, T_IDLE = 4'd2, T_ERROR_BYTE = 4'd3,
                     T_WAIT = 4'd4, T_EVENT = 4'd5;

    localparam [7:0] E_HOLD = 8'd1, E_RELEASE = 8'd2, E_STOP_CLOCK = 8'd3,
                     E_START_CLOCK = 8'd4, E_RELEASE_ON_ACCESS = 8'd5, E_RESET_RX = 8'd6,
                     E_RESET_ETH = 8'd7, E_EXPECT_SLOW = 8'd8, E_EXPECT_FAST = 8'd9,
                     E_EXPECT_PULSE = 8'd10, E_EXPECT_FIRST = 8'd11;

    localparam PULSE_CYCLES = 1024;
    localparam SYNC_EDGES = 3;         // request toggle to dst_valid, in destination edges

    // CLOCKS
    // The receive clock runs 250 ppm slow of clk_eth, so the FIFO sees drift.
    reg clk_rgmii_rx = 1'b0, clk_eth = 1'b0;
    reg clk_dp = 1'b0, clk_upd = 1'b0, clk_rx_a = 1'b0, clk_rx_b = 1'b0, clk_tx = 1'b0;
    reg [5:1] running = 5'b11111;

    always #4.001 clk_rgmii_rx = ~clk_rgmii_rx;
    always #4.000 clk_eth = ~clk_eth;
    always #3.999 if (running[1] || clk_dp)   clk_dp   = ~clk_dp;
    always #5.556 if (running[2] || clk_upd)  clk_upd  = ~clk_upd;
    always #4.167 if (running[3] || clk_rx_a) clk_rx_a = ~clk_rx_a;
    always #4.166 if (running[4] || clk_rx_b) clk_rx_b = ~clk_rx_b;
    always #4.168 if (running[5] || clk_tx)   clk_tx   = ~clk_tx;

    // RESETS
    reg        power_on = 1'b1;
    reg        rx_reset_request = 1'b0;
    reg        eth_reset_request = 1'b0;
    reg  [5:1] hold = 5'd0;
    wire       rst_rgmii_rx, rst_eth;
    wire       rst_dp, rst_upd, rst_rx_a, rst_rx_b, rst_tx;
    wire [4:0] soft_reset;
    wire [5:1] domain_request = hold | soft_reset | {5{power_on}};

    initial #200 power_on = 1'b0;

    integer rx_reset_cycles = 0;
    integer eth_reset_cycles = 0;

    always @(posedge clk_rgmii_rx) begin
        rx_reset_request <= (rx_reset_cycles != 0);
        if (rx_reset_cycles != 0)
            rx_reset_cycles = rx_reset_cycles - 1;
    end

    always @(posedge clk_eth) begin
        eth_reset_request <= (eth_reset_cycles != 0);
        if (eth_reset_cycles != 0)
            eth_reset_cycles = eth_reset_cycles - 1;
    end

    cdc_reset_sync sync_rgmii (.clk(clk_rgmii_rx), .rst_in(power_on | rx_reset_request),
                               .rst_out(rst_rgmii_rx));
    cdc_reset_sync sync_eth (.clk(clk_eth), .rst_in(power_on | eth_reset_request),
                             .rst_out(rst_eth));
    cdc_reset_sync sync_dp (.clk(clk_dp), .rst_in(domain_request[1]), .rst_out(rst_dp));
    cdc_reset_sync sync_upd (.clk(clk_upd), .rst_in(domain_request[2]), .rst_out(rst_upd));
    cdc_reset_sync sync_rx_a (.clk(clk_rx_a), .rst_in(domain_request[3]), .rst_out(rst_rx_a));
    cdc_reset_sync sync_rx_b (.clk(clk_rx_b), .rst_in(domain_request[4]), .rst_out(rst_rx_b));
    cdc_reset_sync sync_tx (.clk(clk_tx), .rst_in(domain_request[5]), .rst_out(rst_tx));

    // DEVICE UNDER TEST
    reg  [7:0]  rx_data = 8'd0;
    reg         rx_dv = 1'b0, rx_er = 1'b0;
    wire [7:0]  tx_data;
    wire        tx_en, tx_er, mdc, mdio_o, mdio_oe, mdio_i, phy_reset_n;

    wire        dp_valid, dp_write, dp_ready;
    wire [19:0] dp_addr;
    wire [31:0] dp_wdata, dp_rdata;
    wire [1:0]  dp_status;
    wire        upd_valid, upd_write, upd_ready;
    wire [19:0] upd_addr;
    wire [31:0] upd_wdata, upd_rdata;
    wire [1:0]  upd_status;
    wire        rx_a_valid, rx_a_write, rx_a_ready;
    wire [19:0] rx_a_addr;
    wire [31:0] rx_a_wdata, rx_a_rdata;
    wire [1:0]  rx_a_status;
    wire        rx_b_valid, rx_b_write, rx_b_ready;
    wire [19:0] rx_b_addr;
    wire [31:0] rx_b_wdata, rx_b_rdata;
    wire [1:0]  rx_b_status;
    wire        tx_valid, tx_write, tx_ready;
    wire [19:0] tx_addr;
    wire [31:0] tx_wdata, tx_rdata;
    wire [1:0]  tx_status;

    eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .TIMEOUT(TIMEOUT)) dut (
        .clk_rgmii_rx(clk_rgmii_rx), .rst_rgmii_rx(rst_rgmii_rx),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .phy_reset_n(phy_reset_n), .soft_reset(soft_reset),
        .pll_a_lock(1'b1), .pll_b_lock(1'b1), .link_a_lock(1'b0), .link_b_lock(1'b1),
        .domain_in_reset({rst_tx, rst_rx_b, rst_rx_a, rst_upd, rst_dp}),
        .domain_request(domain_request),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .dp_bus_valid(dp_valid), .dp_bus_write(dp_write), .dp_bus_addr(dp_addr),
        .dp_bus_wdata(dp_wdata), .dp_bus_ready(dp_ready), .dp_bus_rdata(dp_rdata),
        .dp_bus_status(dp_status),
        .clk_upd(clk_upd), .rst_upd(rst_upd),
        .upd_bus_valid(upd_valid), .upd_bus_write(upd_write), .upd_bus_addr(upd_addr),
        .upd_bus_wdata(upd_wdata), .upd_bus_ready(upd_ready), .upd_bus_rdata(upd_rdata),
        .upd_bus_status(upd_status),
        .clk_rx_a(clk_rx_a), .rst_rx_a(rst_rx_a),
        .rx_a_bus_valid(rx_a_valid), .rx_a_bus_write(rx_a_write), .rx_a_bus_addr(rx_a_addr),
        .rx_a_bus_wdata(rx_a_wdata), .rx_a_bus_ready(rx_a_ready), .rx_a_bus_rdata(rx_a_rdata),
        .rx_a_bus_status(rx_a_status),
        .clk_rx_b(clk_rx_b), .rst_rx_b(rst_rx_b),
        .rx_b_bus_valid(rx_b_valid), .rx_b_bus_write(rx_b_write), .rx_b_bus_addr(rx_b_addr),
        .rx_b_bus_wdata(rx_b_wdata), .rx_b_bus_ready(rx_b_ready), .rx_b_bus_rdata(rx_b_rdata),
        .rx_b_bus_status(rx_b_status),
        .clk_tx(clk_tx), .rst_tx(rst_tx),
        .tx_bus_valid(tx_valid), .tx_bus_write(tx_write), .tx_bus_addr(tx_addr),
        .tx_bus_wdata(tx_wdata), .tx_bus_ready(tx_ready), .tx_bus_rdata(tx_rdata),
        .tx_bus_status(tx_status));

    // REGISTER MODELS
    // clk_upd always takes the longest allowed answer delay.
    tb_bus_model #(.DOMAIN(1)) model_dp (
        .clk(clk_dp), .rst(rst_dp), .bus_valid(dp_valid), .bus_write(dp_write),
        .bus_addr(dp_addr), .bus_wdata(dp_wdata), .bus_ready(dp_ready),
        .bus_rdata(dp_rdata), .bus_status(dp_status));
    tb_bus_model #(.DOMAIN(2), .LATENCY(63)) model_upd (
        .clk(clk_upd), .rst(rst_upd), .bus_valid(upd_valid), .bus_write(upd_write),
        .bus_addr(upd_addr), .bus_wdata(upd_wdata), .bus_ready(upd_ready),
        .bus_rdata(upd_rdata), .bus_status(upd_status));
    tb_bus_model #(.DOMAIN(3)) model_rx_a (
        .clk(clk_rx_a), .rst(rst_rx_a), .bus_valid(rx_a_valid), .bus_write(rx_a_write),
        .bus_addr(rx_a_addr), .bus_wdata(rx_a_wdata), .bus_ready(rx_a_ready),
        .bus_rdata(rx_a_rdata), .bus_status(rx_a_status));
    tb_bus_model #(.DOMAIN(4)) model_rx_b (
        .clk(clk_rx_b), .rst(rst_rx_b), .bus_valid(rx_b_valid), .bus_write(rx_b_write),
        .bus_addr(rx_b_addr), .bus_wdata(rx_b_wdata), .bus_ready(rx_b_ready),
        .bus_rdata(rx_b_rdata), .bus_status(rx_b_status));
    tb_bus_model #(.DOMAIN(5), .LATENCY(0)) model_tx (
        .clk(clk_tx), .rst(rst_tx), .bus_valid(tx_valid), .bus_write(tx_write),
        .bus_addr(tx_addr), .bus_wdata(tx_wdata), .bus_ready(tx_ready),
        .bus_rdata(tx_rdata), .bus_status(tx_status));

    tb_mdio_phy phy (.mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i));

    // CASES
    reg  [19:0] stimulus [0:65535];
    reg  [19:0] expected [0:65535];
    integer     frame_base [0:1023];
    integer     frame_length [0:1023];
    integer     frames_expected = 0;
    integer     passed = 0;
    integer     failed = 0;
    integer     index;

    initial begin
        for (index = 0; index < 65536; index = index + 1) begin
            stimulus[index] = 20'd0;
            expected[index] = 20'd0;
        end
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);
        index = 0;
        while (expected[index][19:16] != T_END) begin
            frame_base[frames_expected] = index;
            while (expected[index][19:16] == T_BYTE)
                index = index + 1;
            frame_length[frames_expected] = index - frame_base[frames_expected];
            frames_expected = frames_expected + 1;
            index = index + 1;
        end
        if (frames_expected == 0) begin
            $display("ERROR no expected frames read");
            failed = failed + 1;
        end
    end

    // RESPONSE MONITOR
    integer responses = 0;
    integer position = 0;
    integer mismatches = 0;
    integer gap = 100;
    reg     in_frame = 1'b0;
    reg     expect_slow = 1'b0;
    reg     expect_fast = 1'b0;
    realtime request_end = 0.0;
    realtime elapsed;

    always @(posedge clk_eth) begin
        if (tx_er) begin
            $display("%t ERROR tx_er asserted", $time);
            failed = failed + 1;
        end

        if (tx_en) begin
            if (!in_frame) begin
                in_frame   = 1'b1;
                position   = 0;
                mismatches = 0;
                if (gap < 12) begin
                    $display("%t ERROR gap of %0d cycles before frame %0d", $time, gap, responses);
                    failed = failed + 1;
                end
                elapsed = ($realtime - request_end) / 8.0;
                if (expect_slow) begin
                    if (elapsed >= TIMEOUT) passed = passed + 1;
                    else begin
                        failed = failed + 1;
                        $display("%t ERROR frame %0d came %0.0f cycles after its request, before the timeout",
                                 $time, responses, elapsed);
                    end
                end
                if (expect_fast) begin
                    if (elapsed < 1000) passed = passed + 1;
                    else begin
                        failed = failed + 1;
                        $display("%t ERROR frame %0d came %0.0f cycles after its request",
                                 $time, responses, elapsed);
                    end
                end
                expect_slow = 1'b0;
                expect_fast = 1'b0;
            end
            if (responses < frames_expected && position < frame_length[responses]) begin
                if (tx_data != expected[frame_base[responses] + position][7:0]) begin
                    if (mismatches < 4)
                        $display("%t frame %0d byte %0d: got %02x, expected %02x", $time,
                                 responses, position, tx_data,
                                 expected[frame_base[responses] + position][7:0]);
                    mismatches = mismatches + 1;
                end
            end else begin
                mismatches = mismatches + 1;
            end
            position = position + 1;
            gap = 0;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                if (responses >= frames_expected || position != frame_length[responses])
                    mismatches = mismatches + 1;
                if (mismatches == 0) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    $display("%t FAIL response frame %0d (%0d bytes, %0d wrong)", $time,
                             responses, position, mismatches);
                end
                responses = responses + 1;
            end
            gap = gap + 1;
        end
    end

    // UNKNOWN OUTPUTS
    // Icarus keeps X and Z, so this finds a control output left unknown
    // after reset. Verilator has two states and never trips it.
    wire [15:0] controls = {tx_en, tx_er, mdc, mdio_oe, phy_reset_n, soft_reset,
                            dp_valid, upd_valid, rx_a_valid, rx_b_valid, tx_valid};
    integer     unknown = 0;

    always @(posedge clk_eth) begin
        if (!power_on && !rst_eth && ((^controls) === 1'bx ||
                                      (tx_en === 1'b1 && (^tx_data) === 1'bx) ||
                                      (mdio_oe === 1'b1 && mdio_o === 1'bx))) begin
            if (unknown == 0)
                $display("%t ERROR unknown control output %b", $time, controls);
            unknown = unknown + 1;
        end
    end

    // FIRST ACCESS AFTER A DOMAIN RESET
    // Reports how long after its reset ended each domain saw the access that
    // was waiting in the crossing.
    reg  [5:1] watch = 5'd0;
    wire [5:1] domain_reset = {rst_tx, rst_rx_b, rst_rx_a, rst_upd, rst_dp};
    wire [5:1] domain_valid = {tx_valid, rx_b_valid, rx_a_valid, upd_valid, dp_valid};
    realtime   reset_end [1:5];
    integer    domain;

    always @(negedge domain_reset[1]) reset_end[1] = $realtime;
    always @(negedge domain_reset[2]) reset_end[2] = $realtime;
    always @(negedge domain_reset[3]) reset_end[3] = $realtime;
    always @(negedge domain_reset[4]) reset_end[4] = $realtime;
    always @(negedge domain_reset[5]) reset_end[5] = $realtime;

    always @(posedge clk_eth) begin
        for (domain = 1; domain <= 5; domain = domain + 1) begin
            if (watch[domain] && domain_valid[domain]) begin
                $display("%t domain %0d: waiting access reached the bus %0.1f ns after reset ended",
                         $time, domain, $realtime - reset_end[domain]);
                watch[domain] = 1'b0;
            end
        end
    end

    // PULSE LENGTH
    // A pulse armed by the stimulus must hold its soft reset output for
    // exactly PULSE_CYCLES clk_eth cycles.
    reg [5:1] pulse_armed = 5'd0;
    integer   pulse_length [1:5];

    initial
        for (domain = 1; domain <= 5; domain = domain + 1)
            pulse_length[domain] = 0;

    always @(posedge clk_eth) begin
        for (domain = 1; domain <= 5; domain = domain + 1) begin
            if (soft_reset[domain - 1]) begin
                pulse_length[domain] = pulse_length[domain] + 1;
            end else begin
                if (pulse_armed[domain] && pulse_length[domain] != 0) begin
                    if (pulse_length[domain] == PULSE_CYCLES) begin
                        passed = passed + 1;
                    end else begin
                        failed = failed + 1;
                        $display("%t ERROR domain %0d: soft reset pulse of %0d cycles", $time,
                                 domain, pulse_length[domain]);
                    end
                    pulse_armed[domain] = 1'b0;
                end
                pulse_length[domain] = 0;
            end
        end
    end

    // FIRST CYCLE AT THE CROSSING
    // Every crossing must launch a waiting access in the first clk_eth cycle
    // in which the handshake is ready. For an armed domain, the next access
    // must also have waited out a reset at the crossing and must reach the
    // destination bus on the third destination edge after the launch, the
    // depth of the request synchronizer and the dst_valid register.
    wire [5:1] xing_waiting = {dut.xing_tx.state == 2'd1, dut.xing_rx_b.state == 2'd1,
                               dut.xing_rx_a.state == 2'd1, dut.xing_upd.state == 2'd1,
                               dut.xing_dp.state == 2'd1};
    wire [5:1] xing_ready = {dut.xing_tx.src_ready & ~dut.xing_tx.expired,
                             dut.xing_rx_b.src_ready & ~dut.xing_rx_b.expired,
                             dut.xing_rx_a.src_ready & ~dut.xing_rx_a.expired,
                             dut.xing_upd.src_ready & ~dut.xing_upd.expired,
                             dut.xing_dp.src_ready & ~dut.xing_dp.expired};
    wire [5:1] xing_launch = {dut.xing_tx.src_valid, dut.xing_rx_b.src_valid,
                              dut.xing_rx_a.src_valid, dut.xing_upd.src_valid,
                              dut.xing_dp.src_valid};
    wire [5:1] xing_hold = {dut.xing_tx.src_hold, dut.xing_rx_b.src_hold, dut.xing_rx_a.src_hold,
                            dut.xing_upd.src_hold, dut.xing_dp.src_hold};
    wire [5:1] domain_clock = {clk_tx, clk_rx_b, clk_rx_a, clk_upd, clk_dp};

    reg [5:1] first_armed = 5'd0;
    reg [5:1] first_held = 5'd0;
    reg [5:1] first_launched = 5'd0;
    integer   first_wait [1:5];
    integer   first_edges [1:5];
    realtime  first_launch [1:5];
    integer   lost_cycles = 0;

    always @(posedge clk_eth) begin
        for (domain = 1; domain <= 5; domain = domain + 1) begin
            if (xing_waiting[domain] && xing_ready[domain] && !xing_launch[domain]) begin
                if (lost_cycles < 4)
                    $display("%t ERROR domain %0d: crossing ready, access not launched", $time,
                             domain);
                lost_cycles = lost_cycles + 1;
            end
            if (first_armed[domain] && xing_waiting[domain]) begin
                first_wait[domain] = first_wait[domain] + 1;
                if (xing_hold[domain])
                    first_held[domain] = 1'b1;
                if (xing_launch[domain]) begin
                    first_launched[domain] = 1'b1;
                    first_edges[domain] = 0;
                    first_launch[domain] = $realtime;
                end
            end
        end
    end

    task first_edge;
        input integer domain;
        begin
            // An edge at the launch instant still sees the old toggle.
            if (first_armed[domain] && first_launched[domain] &&
                $realtime > first_launch[domain]) begin
                if (domain_valid[domain]) begin
                    if (first_held[domain] && first_edges[domain] == SYNC_EDGES) begin
                        passed = passed + 1;
                        $display("%t domain %0d: access waited %0d cycles, reached the bus %0d edges after launch, %0.1f ns after reset ended",
                                 $time, domain, first_wait[domain], first_edges[domain],
                                 $realtime - reset_end[domain]);
                    end else begin
                        failed = failed + 1;
                        $display("%t ERROR domain %0d: access %0s, reached the bus %0d edges after launch",
                                 $time, domain, first_held[domain] ? "waited" : "did not wait",
                                 first_edges[domain]);
                    end
                    first_armed[domain] = 1'b0;
                    first_launched[domain] = 1'b0;
                end
                first_edges[domain] = first_edges[domain] + 1;
            end
        end
    endtask

    always @(posedge clk_dp)   first_edge(1);
    always @(posedge clk_upd)  first_edge(2);
    always @(posedge clk_rx_a) first_edge(3);
    always @(posedge clk_rx_b) first_edge(4);
    always @(posedge clk_tx)   first_edge(5);

    // STIMULUS PLAYER
    reg [5:1] release_armed = 5'd0;
    reg [19:0] item;
    integer   pointer = 0;
    integer   waited;
    integer   step;
    reg       done = 1'b0;

    always @(posedge clk_eth) begin
        for (step = 1; step <= 5; step = step + 1) begin
            if (release_armed[step] && dut.port_valid[step]) begin
                hold[step]          <= 1'b0;
                release_armed[step] <= 1'b0;
                watch[step]         = 1'b1;
            end
        end
    end

    task handle_event;
        input [15:0] argument;
        begin
            case (argument[15:8])
                E_HOLD:              hold[argument[2:0]] = 1'b1;
                E_RELEASE:           hold[argument[2:0]] = 1'b0;
                E_STOP_CLOCK:        running[argument[2:0]] = 1'b0;
                E_START_CLOCK:       running[argument[2:0]] = 1'b1;
                E_RELEASE_ON_ACCESS: release_armed[argument[2:0]] = 1'b1;
                E_RESET_RX:          rx_reset_cycles = 4;
                E_RESET_ETH:         eth_reset_cycles = 4;
                E_EXPECT_SLOW:       expect_slow = 1'b1;
                E_EXPECT_FAST:       expect_fast = 1'b1;
                E_EXPECT_PULSE:      pulse_armed[argument[2:0]] = 1'b1;
                E_EXPECT_FIRST: begin
                    first_armed[argument[2:0]] = 1'b1;
                    first_held[argument[2:0]] = 1'b0;
                    first_launched[argument[2:0]] = 1'b0;
                    first_wait[argument[2:0]] = 0;
                end
                default: begin
                    $display("ERROR unknown event %h", argument);
                    failed = failed + 1;
                end
            endcase
        end
    endtask

    initial begin
        wait (!power_on);
        repeat (50) @(posedge clk_rgmii_rx);
        while (!done) begin
            item = stimulus[pointer];
            pointer = pointer + 1;
            case (item[19:16])
                T_BYTE, T_ERROR_BYTE: begin
                    // Inputs change 1 ns after the edge, clear of the sampling edge
                    @(posedge clk_rgmii_rx);
                    #1;
                    rx_data = item[7:0];
                    rx_dv   = 1'b1;
                    rx_er   = (item[19:16] == T_ERROR_BYTE);
                    request_end = $realtime;
                end
                T_IDLE: begin
                    repeat (item[15:0]) begin
                        @(posedge clk_rgmii_rx);
                        #1;
                        rx_dv   = 1'b0;
                        rx_er   = 1'b0;
                        rx_data = 8'd0;
                    end
                end
                T_WAIT: begin
                    waited = 0;
                    while (responses < item[15:0] && waited < 200000) begin
                        @(posedge clk_rgmii_rx);
                        waited = waited + 1;
                    end
                    if (responses < item[15:0]) begin
                        $display("%t ERROR no response %0d", $time, item[15:0] - 1);
                        failed = failed + 1;
                        done = 1'b1;
                    end
                end
                T_EVENT:
                    handle_event(item[15:0]);
                T_END:
                    done = 1'b1;
                default: begin
                    $display("ERROR unknown stimulus word %h at %0d", item, pointer - 1);
                    failed = failed + 1;
                    done = 1'b1;
                end
            endcase
        end

        // Nothing more may arrive after the last expected frame.
        repeat (30000) @(posedge clk_eth);
        if (responses != frames_expected) begin
            $display("ERROR %0d response frames, expected %0d", responses, frames_expected);
            failed = failed + 1;
        end
        if (first_armed != 5'd0 || pulse_armed != 5'd0) begin
            $display("ERROR armed checks never ran: first access %b, pulse %b", first_armed,
                     pulse_armed);
            failed = failed + 1;
        end
        if (lost_cycles != 0) begin
            $display("ERROR %0d cycles with a ready crossing and a waiting access", lost_cycles);
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        if (unknown != 0) begin
            $display("ERROR %0d cycles with an unknown control output", unknown);
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        if (model_dp.errors + model_upd.errors + model_rx_a.errors + model_rx_b.errors +
            model_tx.errors + phy.errors != 0) begin
            $display("ERROR bus or MDIO protocol errors");
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        $display("accesses: clk_dp %0d, clk_upd %0d, clk_rx_a %0d, clk_rx_b %0d, clk_tx %0d, MDIO %0d",
                 model_dp.accesses, model_upd.accesses, model_rx_a.accesses,
                 model_rx_b.accesses, model_tx.accesses, phy.transactions);
        $display("eth_port: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ERROR simulation time limit");
        $display("eth_port: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
