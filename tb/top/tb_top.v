// Top-level testbench of wrasse-srs driven and checked at the pins.
`timescale 1ns / 1ps
`default_nettype none

`ifndef DUT
`define DUT wrasse_top
`endif

module tb_top #(
    parameter TONES            = 64,
    parameter MIN_SPACING      = 29990,
    parameter PHY_RESET_CYCLES = 1000,
    parameter FLASH_TICK_LOG2  = 6
);

    // BOARD CLOCK AND FRAME SYNC
    reg ref_clk = 1'b0;
    always #20 ref_clk = ~ref_clk;

    reg     frame_sync = 1'b0;
    integer frame_sync_ns = 0;

    initial begin
        if ($value$plusargs("frame_sync_ns=%d", frame_sync_ns) && frame_sync_ns > 0) begin
            forever begin
                #(frame_sync_ns - 2000);
                frame_sync = 1'b1;
                #2000;
                frame_sync = 1'b0;
            end
        end
    end

    // LINKS
    reg        links_run = 1'b0;
    reg        clock_a_enable = 1'b1, clock_b_enable = 1'b1;
    reg        corrupt_a = 1'b0, corrupt_b = 1'b0;
    reg  [1:0] corrupt_pair = 2'd0;
    wire       rx_a_clk, rx_b_clk, tx_a_clk, tx_b_clk;
    wire [3:0] rx_a_data, rx_b_data, tx_a_data, tx_b_data;
    wire [31:0] sent_a, sent_b;
    wire       done_a, done_b;

    tb_link_driver #(.NAME("a")) driver_a (
        .run(links_run), .clock_enable(clock_a_enable),
        .corrupt(corrupt_a), .corrupt_pair(corrupt_pair),
        .link_clk(rx_a_clk), .link_data(rx_a_data), .sent(sent_a), .done(done_a));
    tb_link_driver #(.NAME("b")) driver_b (
        .run(links_run), .clock_enable(clock_b_enable),
        .corrupt(corrupt_b), .corrupt_pair(corrupt_pair),
        .link_clk(rx_b_clk), .link_data(rx_b_data), .sent(sent_b), .done(done_b));

    tb_link_monitor #(.NAME("a")) monitor_a (.link_clk(tx_a_clk), .link_data(tx_a_data));
    tb_link_monitor #(.NAME("b")) monitor_b (.link_clk(tx_b_clk), .link_data(tx_b_data));

    // DEVICE
    reg        rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
    reg  [3:0] rgmii_rxd = 4'd0;
    wire       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
    wire [3:0] rgmii_txd;
    wire       mdio;
    wire       flash_cs_n, flash_mosi, flash_miso;

    pullup (mdio);
    pullup (flash_miso);

    `DUT #(
        .TONES(TONES), .MIN_SPACING(MIN_SPACING), .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .FLASH_TICK_LOG2(FLASH_TICK_LOG2)
    ) dut (
        .ref_clk(ref_clk), .frame_sync(frame_sync),
        .rx_a_clk(rx_a_clk), .rx_a_data(rx_a_data),
        .rx_b_clk(rx_b_clk), .rx_b_data(rx_b_data),
        .tx_a_clk(tx_a_clk), .tx_a_data(tx_a_data),
        .tx_b_clk(tx_b_clk), .tx_b_data(tx_b_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    // CONFIGURATION FLASH
    // SCK has no port, so the bench reads the MCLK ball inside the USRMCLK
    // model (FLASH_MCLK, given by run.sh for the RTL). The part's typical
    // times are scaled by the same 2^(T - 16) as the port's timeouts.
    localparam real FLASH_SCALE = 1.0 / (1 << (16 - FLASH_TICK_LOG2));
`ifdef FLASH_MCLK
    wire flash_sck = `FLASH_MCLK;
`else
    wire flash_sck = 1'b0;
`endif

    spi_nor #(
        .CAPACITY_LOG2(24),
        .PROGRAM_NS(700000.0 * FLASH_SCALE),
        .SECTOR_NS(45000000.0 * FLASH_SCALE),
        .BLOCK_NS(150000000.0 * FLASH_SCALE)
    ) flash_model (
        .cs_n(flash_cs_n), .sck(flash_sck), .mosi(flash_mosi), .miso(flash_miso));

    // FAILURES
    reg     finished = 1'b0;
    integer errors = 0;
    integer report = 0;
    reg [8*256-1:0] report_name;

    initial begin
        if ($value$plusargs("report=%s", report_name))
            report = $fopen(report_name, "w");
    end

    // +flash_load names a file of "address byte" lines in hex. The model
    // clears its memory at time 0, so the bytes go in 1 ns later.
    reg [8*256-1:0] flash_load_name;
    integer flash_load = 0, flash_location, flash_byte;

    initial begin
        if ($value$plusargs("flash_load=%s", flash_load_name)) begin
            #1;
            flash_load = $fopen(flash_load_name, "r");
            if (flash_load == 0)
                fail("cannot open the flash preload");
            while (flash_load != 0 && $fscanf(flash_load, "%h %h\n", flash_location,
                                              flash_byte) == 2)
                flash_model.poke(flash_location, flash_byte[7:0]);
            if (flash_load != 0)
                $fclose(flash_load);
        end
        #1;
        if (report != 0)
            $fwrite(report, "flash times %0d %0d %0d %0d\n", FLASH_TICK_LOG2,
                    $rtoi(flash_model.program_ns), $rtoi(flash_model.sector_ns),
                    $rtoi(flash_model.block_ns));
    end

    task automatic fail(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t ns", text, $time);
            if (report != 0)
                $fwrite(report, "fail %0s at %0t\n", text, $time);
            if ($test$plusargs("stop_on_fail") && !finished)
                finish_run;
        end
    endtask

    // RGMII RECEIVE SIDE
    // The PHY clock runs 31 ppm slow of 125 MHz (2 ps more every eighth
    // cycle) and is delayed 2 ns behind the data, as an RGMII-ID PHY sends it.
    reg  [8:0]  rx_queue [0:8191];      // {dv, byte}
    integer     queue_head = 0, queue_tail = 0;
    reg  [7:0]  host_bytes [0:262143];
    reg  [8:0]  entry;
    integer     half_count = 0;

    initial begin : rgmii_source
        integer half;
        forever begin
            half = (half_count % 8 == 0) ? 4001 : 4000;
            half_count = half_count + 1;
            if (queue_head != queue_tail) begin
                entry = rx_queue[queue_head];
                queue_head = (queue_head + 1) % 8192;
            end else begin
                entry = 9'd0;
            end
            rgmii_rx_ctl = entry[8];
            rgmii_rxd = entry[3:0];
            #2.0 rgmii_rxc = 1'b1;
            #(half / 1000.0 - 2.0);
            rgmii_rxd = entry[7:4];
            #2.0 rgmii_rxc = 1'b0;
            #(half / 1000.0 - 2.0);
        end
    end

    task automatic queue_byte(input dv, input [7:0] value);
        begin
            rx_queue[queue_tail] = {dv, value};
            queue_tail = (queue_tail + 1) % 8192;
        end
    endtask

    task automatic send_frame(input integer offset, input integer length);
        integer index;
        begin
            for (index = 0; index < 7; index = index + 1)
                queue_byte(1'b1, 8'h55);
            queue_byte(1'b1, 8'hD5);
            for (index = 0; index < length; index = index + 1)
                queue_byte(1'b1, host_bytes[offset + index]);
            for (index = 0; index < 12; index = index + 1)
                queue_byte(1'b0, 8'h00);
        end
    endtask

    // RGMII TRANSMIT SIDE
    // TXC lags the data by 90 degrees, so both edges sample inside the eye.
    reg  [7:0]  tx_frame [0:2047];
    integer     tx_length = 0;
    reg         tx_en_rise = 1'b0, tx_active = 1'b0;
    reg  [3:0]  tx_low = 4'd0;
    integer     responses = 0;
    integer     response_file = 0;
    reg [8*256-1:0] response_name;
    reg  [15:0] response_sequence [0:4095];
    reg  [7:0]  response_status [0:4095];
    reg         response_arp [0:4095];
    reg         response_good [0:4095];

    initial begin
        if ($value$plusargs("responses=%s", response_name))
            response_file = $fopen(response_name, "w");
    end

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer bit_index;
        reg [31:0] next;
        begin
            next = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = (next[0] ^ value[bit_index]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
            crc_byte = next;
        end
    endfunction

    task automatic close_response;
        integer start, index;
        reg [31:0] crc;
        reg [31:0] fcs;
        begin
            start = 0;
            while (start < tx_length && tx_frame[start] == 8'h55)
                start = start + 1;
            if (start >= tx_length || tx_frame[start] != 8'hD5 || tx_length - start < 65) begin
                fail("response without preamble, SFD or minimum length");
            end else begin
                start = start + 1;
                crc = 32'hFFFFFFFF;
                for (index = start; index < tx_length - 4; index = index + 1)
                    crc = crc_byte(crc, tx_frame[index]);
                crc = ~crc;
                fcs = {tx_frame[tx_length - 1], tx_frame[tx_length - 2],
                       tx_frame[tx_length - 3], tx_frame[tx_length - 4]};
                response_good[responses % 4096] = (crc == fcs);
                response_arp[responses % 4096] =
                    {tx_frame[start + 12], tx_frame[start + 13]} == 16'h0806;
                response_sequence[responses % 4096] = {tx_frame[start + 44], tx_frame[start + 45]};
                response_status[responses % 4096] = tx_frame[start + 48];
                if (response_file != 0) begin
                    $fwrite(response_file, "%0d ", $time);
                    for (index = start; index < tx_length; index = index + 1)
                        $fwrite(response_file, "%02h", tx_frame[index]);
                    $fwrite(response_file, "\n");
                end
                responses = responses + 1;
            end
        end
    endtask

    always @(posedge rgmii_txc) begin
        tx_en_rise = rgmii_tx_ctl;
        tx_low = rgmii_txd;
        if (!rgmii_tx_ctl && tx_active) begin
            tx_active = 1'b0;
            close_response;
        end
    end

    always @(negedge rgmii_txc) begin
        if (tx_en_rise) begin
            if (!tx_active) begin
                tx_active = 1'b1;
                tx_length = 0;
            end
            if (rgmii_tx_ctl !== 1'b1)
                fail("RGMII transmit error signalled");
            if (tx_length < 2048)
                tx_frame[tx_length] = {rgmii_txd, tx_low};
            tx_length = tx_length + 1;
        end
    end

    // FIFO HIGH-WATER MARKS
`ifdef FIFO_PROBES
    `include "fifo_probes.vh"
`else
    task automatic report_fifos;
        begin
            if (report != 0)
                $fwrite(report, "fifos none\n");
        end
    endtask
`endif

    // RESET RELEASE PROBES
    // Cycles from each domain's last reset release to its first register
    // access and stream transfer. The paths are those of wrasse_top.
`ifdef RESET_PROBES
    `include "reset_probes.vh"
`else
    task automatic report_resets;
        begin
        end
    endtask

    task automatic report_accesses;
        begin
        end
    endtask

    task automatic report_returns;
        begin
        end
    endtask

    task automatic report_stream;
        begin
            if (report != 0)
                $fwrite(report, "probes none\n");
        end
    endtask

    task automatic hook(input integer kind, input integer first, input integer second);
        begin
            fail("bench hooks need the RTL of wrasse_top");
        end
    endtask
`endif

    // EDGE WINDOWS
    // +link_a_window_ps and +link_b_window_ps give the four gearboxes of one
    // receiver their own edge window in place of +edge_window_ps. They are
    // set by hierarchical name, so only runs of the RTL take them. They are
    // written 1 ns after time zero, so that the models' own start values
    // cannot overwrite them, and long before the receivers leave reset.
    integer window_a, window_b;

    initial begin
        if (!$value$plusargs("link_a_window_ps=%d", window_a))
            window_a = -1;
        if (!$value$plusargs("link_b_window_ps=%d", window_b))
            window_b = -1;
        #1;
`ifdef RESET_PROBES
        if (window_a >= 0) begin
            dut.io.receive_a.lane[0].gearbox.window_ps = window_a;
            dut.io.receive_a.lane[1].gearbox.window_ps = window_a;
            dut.io.receive_a.lane[2].gearbox.window_ps = window_a;
            dut.io.receive_a.lane[3].gearbox.window_ps = window_a;
            $display("link a edge window %0d ps", window_a);
        end
        if (window_b >= 0) begin
            dut.io.receive_b.lane[0].gearbox.window_ps = window_b;
            dut.io.receive_b.lane[1].gearbox.window_ps = window_b;
            dut.io.receive_b.lane[2].gearbox.window_ps = window_b;
            dut.io.receive_b.lane[3].gearbox.window_ps = window_b;
            $display("link b edge window %0d ps", window_b);
        end
`else
        if (window_a >= 0 || window_b >= 0)
            fail("a link's own edge window needs the RTL of wrasse_top");
`endif
    end

    // FOUR-STATE CHECK
    // From the end of the power-up reset every control output must be 0 or 1.
    // A planted run adds an unknown bit, which the check must report.
    reg     xcheck = 1'b0;
    reg     settled = 1'b0;
    reg     planted_unknown = 1'b0;
    integer unknown = 0;
    wire [16:0] control = {tx_a_clk, tx_a_data, tx_b_clk, tx_b_data, rgmii_tx_ctl, mdc,
                           phy_reset_n, flash_cs_n, flash_mosi, flash_sck, planted_unknown};
    wire [3:0]  rgmii_data = rgmii_txd;

    initial begin
        xcheck = $test$plusargs("xcheck");
        if (xcheck) begin
            wait (dut.domain_in_reset === 5'd0 && dut.rst_eth === 1'b0);
            settled = 1'b1;
            if ($test$plusargs("xcheck_plant"))
                planted_unknown = 1'bx;
            $display("power-up reset over at %0t ns", $time);
            if (report != 0)
                $fwrite(report, "settled %0d\n", $time);
        end
    end

    always @(posedge ref_clk or negedge ref_clk) begin
        if (settled && (^control === 1'bx || ^{rgmii_txc, rgmii_data} === 1'bx)) begin
            unknown = unknown + 1;
            if (unknown <= 10) begin
                $display("FAIL: unknown control output %b %b at %0t ns", control,
                         {rgmii_txc, rgmii_data}, $time);
                errors = errors + 1;
            end
        end
    end

    always @(control or rgmii_txc or rgmii_data) begin
        #0.1;
        if (settled && (^control === 1'bx || ^{rgmii_txc, rgmii_data} === 1'bx)) begin
            unknown = unknown + 1;
            if (unknown <= 10) begin
                $display("FAIL: unknown control output %b %b at %0t ns", control,
                         {rgmii_txc, rgmii_data}, $time);
                errors = errors + 1;
            end
        end
    end

    // SCRIPT
    localparam OP_END = 0, OP_SEND = 1, OP_EXPECT = 2, OP_START = 3, OP_WAIT_WORD = 4,
               OP_WAIT_NS = 5, OP_CLOCK = 6, OP_WAIT_DONE = 7, OP_WAIT_PHY = 8, OP_CORRUPT = 9,
               OP_HOOK = 10, OP_SILENT = 11, OP_WAIT_BASIS = 12, OP_LATER = 13;

    reg [8*256-1:0] script_name, host_name;
    integer script = 0;
    integer op, arg1, arg2, arg3, got, consumed, waited, step;
    integer timeout_us = 0;
    integer host_file, host_count, host_value;
    reg     plant_status = 1'b0;

    initial begin : watchdog
        if (!$value$plusargs("timeout_us=%d", timeout_us))
            timeout_us = 10000;
        #(timeout_us * 1000.0);
        if (!finished) begin
            fail("time-out");
            finish_run;
        end
    end

    task automatic finish_run;
        begin
            finished = 1'b1;
            if (flash_model.errors != 0)
                fail("protocol errors at the flash model");
            if (report != 0)
                $fwrite(report, "flash end %0d %0d %0d %0d %0d %0d %0d\n", flash_model.errors,
                        flash_model.notes, flash_model.cuts, flash_model.transfers,
                        flash_model.write_enables, flash_model.programs, flash_model.erases);
            report_fifos;
            report_resets;
            report_accesses;
            report_returns;
            report_stream;
            if (xcheck)
                $display("four-state check: %0d unknown samples after reset", unknown);
            if (report != 0) begin
                $fwrite(report, "errors %0d\nresponses %0d\nwords_in %0d %0d\nend %0d\n",
                        errors, responses, sent_a, sent_b, $time);
                $fclose(report);
            end
            if (response_file != 0)
                $fclose(response_file);
            if (errors == 0)
                $display("PASS tb_top at %0t ns", $time);
            else
                $display("FAIL tb_top: %0d errors", errors);
            $finish;
        end
    endtask

    // A hook can be undone later while the script goes on, one at a time.
    integer later_ns = 0, later_kind = 0, later_first = 0, later_second = 0;
    event   later_event;

    always @(later_event) begin
        #(later_ns * 1.0);
        hook(later_kind, later_first, later_second);
    end

    initial begin : interpreter
        if (!$value$plusargs("script=%s", script_name)) begin
            fail("no +script given");
            finish_run;
        end else begin
            script = $fopen(script_name, "r");
            if (script == 0) begin
                fail("cannot open the script");
                finish_run;
            end
        end
        if ($value$plusargs("host=%s", host_name)) begin
            host_file = $fopen(host_name, "r");
            host_count = 0;
            while (host_file != 0 && $fscanf(host_file, "%h\n", host_value) == 1) begin
                host_bytes[host_count] = host_value[7:0];
                host_count = host_count + 1;
            end
            if (host_file == 0 || host_count == 0)
                fail("no host frames read");
        end
        consumed = 0;
        step = 0;
        plant_status = $test$plusargs("plant_status");

        while (!finished) begin
            got = $fscanf(script, "%d %d %d %d\n", op, arg1, arg2, arg3);
            if (got != 4) begin
                fail("script line does not parse");
                op = -1;
            end
            step = step + 1;
            case (op)
                OP_END:
                    finish_run;

                OP_SEND:
                    send_frame(arg1, arg2);

                // arg1 sequence (-1 for an ARP reply), arg2 status (-1 any), arg3 time-out in us
                OP_EXPECT: begin
                    // A planted run expects status 1 from the first register
                    // request, which the response check must report.
                    if (plant_status && arg1 >= 0) begin
                        arg2 = 1;
                        plant_status = 1'b0;
                    end
                    waited = 0;
                    while (responses <= consumed && waited < arg3 * 10) begin
                        #100;
                        waited = waited + 1;
                    end
                    if (responses <= consumed) begin
                        $display("step %0d: no response for sequence %0d", step, arg1);
                        fail("response missing");
                    end else begin
                        if (!response_good[consumed % 4096])
                            fail("response with a bad FCS");
                        if (arg1 < 0 && !response_arp[consumed % 4096])
                            fail("expected an ARP reply");
                        if (arg1 >= 0 && (response_arp[consumed % 4096] ||
                                response_sequence[consumed % 4096] != arg1[15:0])) begin
                            $display("step %0d: sequence %0d, expected %0d", step,
                                     response_sequence[consumed % 4096], arg1);
                            fail("response out of sequence");
                        end
                        if (arg1 >= 0 && arg2 >= 0 && response_status[consumed % 4096] != arg2) begin
                            $display("step %0d: sequence %0d status %0d, expected %0d", step,
                                     arg1, response_status[consumed % 4096], arg2);
                            fail("response status");
                        end
                        consumed = consumed + 1;
                    end
                end

                OP_START:
                    links_run = 1'b1;

                OP_WAIT_WORD:
                    if (arg1 == 0)
                        wait (sent_a >= arg2 || done_a);
                    else
                        wait (sent_b >= arg2 || done_b);

                OP_WAIT_NS:
                    #(arg1 * 1.0);

                OP_CLOCK:
                    if (arg1 == 0)
                        clock_a_enable = arg2[0];
                    else
                        clock_b_enable = arg2[0];

                OP_WAIT_DONE:
                    wait (done_a && done_b);

                OP_WAIT_PHY:
                    wait (phy_reset_n === 1'b1);

                // arg1 link, arg2 pair, arg3 length in ns
                OP_CORRUPT: begin
                    corrupt_pair = arg2[1:0];
                    if (arg1 == 0)
                        corrupt_a = 1'b1;
                    else
                        corrupt_b = 1'b1;
                    #(arg3 * 1.0);
                    corrupt_a = 1'b0;
                    corrupt_b = 1'b0;
                end

                OP_HOOK:
                    hook(arg1, arg2, arg3);

                // arg1 ns, then the hook of the next line runs that much later
                OP_LATER: begin
                    later_ns = arg1;
                    got = $fscanf(script, "%d %d %d %d\n", op, later_kind, later_first,
                                  later_second);
                    step = step + 1;
                    if (got != 4 || op != OP_HOOK)
                        fail("a delayed step must be a hook");
                    -> later_event;
                end

                // arg1 link, arg2 further basis frames to start on it
                OP_WAIT_BASIS:
                    if (arg1 == 0) begin
                        waited = monitor_a.basis_starts + arg2;
                        wait (monitor_a.basis_starts >= waited);
                    end else begin
                        waited = monitor_b.basis_starts + arg2;
                        wait (monitor_b.basis_starts >= waited);
                    end

                // arg3 us without any response, for a request that must be dropped
                OP_SILENT: begin
                    #(arg3 * 1000.0);
                    if (responses > consumed) begin
                        $display("step %0d: sequence %0d answered, expected no response", step,
                                 response_sequence[consumed % 4096]);
                        fail("response to a request that must be dropped");
                        consumed = responses;
                    end
                end

                default: begin
                    if (op != -1)
                        fail("unknown script operation");
                    finish_run;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
