// Unit testbench of the configuration flash port with the serial NOR model and the USRMCLK model.
`timescale 1ns / 1ps
`default_nettype none

// The USRMCLK instance inside the port. run.sh finds its name in the RTL.
`ifndef MCLK_PATH
`define MCLK_PATH dut.clock_pin
`endif

`define CHECK(condition, message) \
    if (!(condition)) begin \
        errors = errors + 1; \
        $write("ERROR tb_unit_flash cycle %0d: ", now(0)); \
        $display message; \
    end

module tb_unit_flash;

    parameter integer CAPACITY_LOG2 = 24;
    parameter integer TICK_LOG2 = 6;

    localparam integer CAPACITY = 1 << CAPACITY_LOG2;
    localparam integer TICK = 1 << TICK_LOG2;
    localparam integer PROGRAM_TICKS = 12;
    localparam integer SECTOR_TICKS = 1526;
    localparam integer BLOCK_TICKS = 7630;
    localparam integer POLL_CYCLES = 72;
    localparam integer GAP_CYCLES = 8;
    localparam integer PAGE_SHARE = 8520;
    localparam integer PAGE_TRANSFER = 8320;
    localparam integer RING = 8192;

    localparam [19:0] ADDRESS = 20'h00100;
    localparam [19:0] COMMAND = 20'h00101;
    localparam [19:0] STATUS = 20'h00102;
    localparam [19:0] IDENTITY = 20'h00103;
    localparam [19:0] BUFFER = 20'h00180;

    localparam [31:0] BUSY = 32'h001;
    localparam [31:0] DONE = 32'h002;
    localparam [31:0] STUCK = 32'h004;
    localparam [31:0] IDENTIFIED = 32'h008;
    localparam [31:0] CAUSE = 32'h0F0;
    localparam [31:0] IGNORED_COMMAND = 32'h100;
    localparam [31:0] IGNORED_BUFFER = 32'h200;
    localparam [31:0] RECOVERING = 32'h400;
    localparam [31:0] UNUSED = 32'h0000F800;

    // ASSUMED PART, SCALED
    // Times of the part at T = 16, scaled by 2^(T - 16) as the port's ticks are.
    localparam real SCALE = TICK / 65536.0;
    localparam real PROGRAM_TYPICAL_NS = 0.7e6 * SCALE;
    localparam real PROGRAM_MAX_NS = 3.0e6 * SCALE;
    localparam real SECTOR_TYPICAL_NS = 45.0e6 * SCALE;
    localparam real SECTOR_MAX_NS = 400.0e6 * SCALE;
    localparam real BLOCK_TYPICAL_NS = 150.0e6 * SCALE;
    localparam real BLOCK_MAX_NS = 2.0e9 * SCALE;

    // CLOCK
    // One clk_eth cycle is 8 ns. now(0) is the number of the last rising
    // edge, so it is exact at any time and needs no counter process.
    reg clk = 1'b0;
    always #4 clk = ~clk;

    function integer now;
        input dummy;
        now = $rtoi(($realtime + 4.0) / 8.0);
    endfunction

    // PORT
    reg         rst = 1'b1;
    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;
    wire        flash_cs_n;
    wire        flash_mosi;
    reg         flash_miso;

    flash_port #(
        .CAPACITY_LOG2(CAPACITY_LOG2),
        .TICK_LOG2(TICK_LOG2)
    ) dut (
        .clk(clk),
        .rst(rst),
        .bus_valid(bus_valid),
        .bus_write(bus_write),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ready(bus_ready),
        .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    // BOARD
    // Transport delays from the port's registers to the flash pins and back.
    // The MISO path also carries the 1.0 ns from the ball to the port's
    // input register and its setup, so a zero-setup simulator flop sees the
    // same margin.
    real output_ns = 2.0;                       // register to CSSPIN or MOSI ball
    real board_ns = 0.5;
    real miso_setup_ns = 1.0;
    real tco_ns = 8.0;
    reg  pin_cs_n;
    reg  pin_mosi;
    reg  pin_sck;
    wire pin_miso;
    wire mclk = `MCLK_PATH.mclk;
    wire port_sck = `MCLK_PATH.USRMCLKI;

    pullup (pin_miso);

    always @(flash_cs_n)
        pin_cs_n <= #(output_ns + board_ns) flash_cs_n;
    always @(flash_mosi)
        pin_mosi <= #(output_ns + board_ns) flash_mosi;
    always @(mclk)
        pin_sck <= #(board_ns) mclk;
    always @(pin_miso)
        flash_miso <= #(board_ns + miso_setup_ns) pin_miso;

    // Levels set by declarations give no event under SystemVerilog rules.
    initial begin
        #0.001;
        pin_cs_n <= #(output_ns + board_ns) flash_cs_n;
        pin_mosi <= #(output_ns + board_ns) flash_mosi;
        pin_sck <= #(board_ns) mclk;
        flash_miso <= #(board_ns + miso_setup_ns) pin_miso;
    end

    spi_nor #(
        .CAPACITY_LOG2(CAPACITY_LOG2),
        .PROGRAM_NS(PROGRAM_TYPICAL_NS),
        .SECTOR_NS(SECTOR_TYPICAL_NS),
        .BLOCK_NS(BLOCK_TYPICAL_NS)
    ) flash (
        .cs_n(pin_cs_n),
        .sck(pin_sck),
        .mosi(pin_mosi),
        .miso(pin_miso)
    );

    // RESULTS
    integer errors = 0;
    reg [8 * 32 - 1:0] case_name;

    // RESET WATCH
    // While the port has seen reset at the last two edges, chip select must
    // be high and SCK low.
    reg     reset_before = 1'b1;                // reset at the edge before the last
    reg     reset_sampled = 1'b1;
    reg     reset_seen = 1'b1;                  // reset since the last transfer began
    reg     released = 1'b0;                    // a reset has ended once
    integer release_cycle = 0;

    always @(posedge clk) begin
        reset_before = reset_sampled;
        reset_sampled = rst;
        if (rst)
            reset_seen = 1'b1;
    end

    // SPI MONITOR
    // Sampled in the middle of each cycle at the port's side of the pins.
    // Position p of a transfer counts cycles from the edge where chip select
    // fell: SCK is low for p mod 4 of 0 and 1 and high for 2 and 3, MOSI
    // changes only at p mod 4 = 0, and chip select rises at p = 4 x bits.
    reg         monitor_cs = 1'b1;
    reg         monitor_mosi = 1'b0;
    integer     transfer_count = 0;
    integer     transfer_start = 0;
    integer     transfer_bits = 0;
    integer     last_rise = -100;
    integer     position;
    reg  [7:0]  transfer_shift = 8'd0;
    reg  [7:0]  transfer_bytes [0:299];
    reg         transfer_cut = 1'b0;            // by a reset
    reg         previous_poll = 1'b0;
    integer     previous_start = 0;
    integer     poll_period_max = 0;
    integer     gap_min = 1000000;
    integer     record_start [0:RING - 1];
    integer     record_end [0:RING - 1];
    integer     record_bits [0:RING - 1];
    reg  [7:0]  record_opcode [0:RING - 1];
    reg  [23:0] record_address [0:RING - 1];
    reg         record_cut [0:RING - 1];
    reg  [7:0]  program_data [0:255];
    integer     program_size = 0;
    integer     monitor_errors = 0;
    integer     index;
    reg         sck_sample;
    reg         cs_sample;
    reg         mosi_sample;

    task monitor_error;
        input [8 * 60 - 1:0] text;
        begin
            monitor_errors = monitor_errors + 1;
            errors = errors + 1;
            if (monitor_errors <= 20)
                $display("ERROR tb_unit_flash cycle %0d: SPI %0s (transfer %0d, position %0d)",
                         now(0), text, transfer_count, now(0) - transfer_start);
        end
    endtask

    always @(negedge clk) begin
        cs_sample = flash_cs_n;
        sck_sample = port_sck;
        mosi_sample = flash_mosi;
        if (released) begin
            if (cs_sample !== 1'b0 && cs_sample !== 1'b1)
                monitor_error("chip select not 0 or 1");
            if (sck_sample !== 1'b0 && sck_sample !== 1'b1)
                monitor_error("SCK not 0 or 1");
            if (`MCLK_PATH.USRMCLKTS !== 1'b0)
                monitor_error("USRMCLK output not enabled");
        end
        if (reset_sampled && reset_before && released && (cs_sample !== 1'b1 || sck_sample !== 1'b0))
            monitor_error("chip select low or SCK high in reset");

        // Start of a transfer
        if (monitor_cs === 1'b1 && cs_sample === 1'b0) begin
            transfer_start = now(0);
            transfer_bits = 0;
            transfer_cut = 1'b0;
            if (transfer_start - last_rise < gap_min)
                gap_min = transfer_start - last_rise;
            if (transfer_start - last_rise < GAP_CYCLES)
                monitor_error("chip select high under 8 cycles");
            if (sck_sample !== 1'b0)
                monitor_error("SCK high as chip select fell");
            reset_seen = 1'b0;
        end

        // Bits
        if (cs_sample === 1'b0) begin
            position = now(0) - transfer_start;
            if (sck_sample !== (position % 4 >= 2))
                monitor_error("SCK out of phase");
            if (position % 4 != 0 && mosi_sample !== monitor_mosi)
                monitor_error("MOSI changed away from a falling SCK");
            if (mosi_sample !== 1'b0 && mosi_sample !== 1'b1)
                monitor_error("MOSI not 0 or 1");
            if (position % 4 == 2) begin
                transfer_shift = {transfer_shift[6:0], mosi_sample};
                transfer_bits = transfer_bits + 1;
                if (transfer_bits % 8 == 0 && transfer_bits <= 8 * 300)
                    transfer_bytes[transfer_bits / 8 - 1] = transfer_shift;
            end
        end else if (sck_sample === 1'b1) begin
            monitor_error("SCK high with chip select high");
        end

        // End of a transfer
        if (monitor_cs === 1'b0 && cs_sample === 1'b1) begin
            position = now(0) - transfer_start;
            last_rise = now(0);
            transfer_cut = reset_sampled | reset_before | rst;
            if (!transfer_cut && (position != 4 * transfer_bits || transfer_bits % 8 != 0))
                monitor_error("chip select rose away from a byte boundary");
            record_start[transfer_count % RING] = transfer_start;
            record_end[transfer_count % RING] = now(0);
            record_bits[transfer_count % RING] = transfer_bits;
            record_opcode[transfer_count % RING] = (transfer_bits >= 8) ? transfer_bytes[0] : 8'hxx;
            record_address[transfer_count % RING] = (transfer_bits >= 32) ?
                {transfer_bytes[1], transfer_bytes[2], transfer_bytes[3]} : 24'hxxxxxx;
            record_cut[transfer_count % RING] = transfer_cut;
            if (transfer_bits >= 40 && transfer_bytes[0] == 8'h02 && !transfer_cut) begin
                program_size = transfer_bits / 8 - 4;
                for (index = 0; index < 256 && index < program_size; index = index + 1)
                    program_data[index] = transfer_bytes[index + 4];
            end

            // Polls of one command follow each other within POLL_CYCLES.
            if (transfer_bits == 16 && transfer_bytes[0] == 8'h05 && !transfer_cut) begin
                if (previous_poll && transfer_start - previous_start > poll_period_max)
                    poll_period_max = transfer_start - previous_start;
                previous_poll = 1'b1;
            end else begin
                previous_poll = 1'b0;
            end
            previous_start = transfer_start;
            transfer_count = transfer_count + 1;
        end
        if (reset_sampled)
            previous_poll = 1'b0;
        monitor_cs = cs_sample;
        monitor_mosi = mosi_sample;
    end

    // BUS
    // Inputs change in the middle of a cycle and outputs are taken at the
    // rising edge, as a registered master would. An access is one cycle of
    // bus_valid with address, data and direction held until the answer.
    reg     access_open = 1'b0;
    integer access_cycle = 0;                   // edge that saw bus_valid
    integer answer_cycle = 0;
    integer bus_timeouts = 0;

    always @(posedge clk)
        if (released && !rst) begin
            if (bus_ready !== 1'b0 && bus_ready !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR tb_unit_flash cycle %0d: bus_ready not 0 or 1", now(0));
            end else if (bus_ready && !access_open) begin
                errors = errors + 1;
                $display("ERROR tb_unit_flash cycle %0d: bus_ready without an access", now(0));
            end
        end

    // Called in the middle of a cycle, and returns in the middle of one.
    task access;
        input         write;
        input  [19:0] location;
        input  [31:0] data;
        output [31:0] read_data;
        output [1:0]  answer;
        integer waited;
        reg     answered;
        begin
            bus_valid = 1'b1;
            bus_write = write;
            bus_addr = location;
            bus_wdata = data;
            access_open = 1'b1;
            access_cycle = now(0) + 1;
            answered = 1'b0;
            waited = 0;
            read_data = 32'hxxxxxxxx;
            answer = 2'bxx;
            while (!answered && waited < 64) begin
                @(posedge clk);
                if (bus_ready === 1'b1) begin
                    answered = 1'b1;
                    read_data = bus_rdata;
                    answer = bus_status;
                    answer_cycle = now(0);
                end
                @(negedge clk);
                bus_valid = 1'b0;
                waited = waited + 1;
            end
            access_open = 1'b0;
            bus_write = ~write;
            bus_addr = ~location;
            bus_wdata = ~data;
            if (!answered) begin
                bus_timeouts = bus_timeouts + 1;
                `CHECK(0, ("access to 0x%05x not answered in 64 cycles", location))
            end
        end
    endtask

    reg [31:0] read_value;
    reg [1:0]  answer_value;

    task write_register;
        input [19:0] location;
        input [31:0] data;
        begin
            access(1'b1, location, data, read_value, answer_value);
            `CHECK(answer_value === 2'd0, ("write of 0x%05x answered status %0d", location,
                                           answer_value))
        end
    endtask

    task read_register;
        input  [19:0] location;
        output [31:0] data;
        begin
            access(1'b0, location, 32'd0, data, answer_value);
            `CHECK(answer_value === 2'd0, ("read of 0x%05x answered status %0d", location,
                                           answer_value))
            `CHECK(^data !== 1'bx, ("read of 0x%05x gave 0x%08x", location, data))
        end
    endtask

    task read_status;
        output [31:0] data;
        begin
            read_register(STATUS, data);
            `CHECK((data & UNUSED) == 32'd0, ("status 0x%08x sets unused bits", data))
        end
    endtask

    // HOST BUFFER
    reg [7:0] host_buffer [0:255];              // what the port's buffer must hold
    reg [31:0] word;

    task fill_buffer;
        input integer seed;
        integer position;
        begin
            for (position = 0; position < 64; position = position + 1) begin
                word = {8'hA0 ^ position[7:0], 8'h5C ^ seed[7:0], position[7:0] ^ seed[15:8], 8'h0F}
                       ^ (seed * 32'h9E3779B1 + position * 32'h01000193);
                host_buffer[4 * position] = word[31:24];
                host_buffer[4 * position + 1] = word[23:16];
                host_buffer[4 * position + 2] = word[15:8];
                host_buffer[4 * position + 3] = word[7:0];
                write_register(BUFFER + position, word);
            end
        end
    endtask

    task check_buffer;
        input [8 * 40 - 1:0] what;
        integer position;
        integer wrong;
        begin
            wrong = 0;
            for (position = 0; position < 64; position = position + 1) begin
                read_register(BUFFER + position, word);
                if (word !== {host_buffer[4 * position], host_buffer[4 * position + 1],
                              host_buffer[4 * position + 2], host_buffer[4 * position + 3]}) begin
                    if (wrong < 4)
                        $display("ERROR tb_unit_flash cycle %0d: %0s: buffer word %0d is 0x%08x, expected 0x%02x%02x%02x%02x",
                                 now(0), what, position, word, host_buffer[4 * position],
                                 host_buffer[4 * position + 1], host_buffer[4 * position + 2],
                                 host_buffer[4 * position + 3]);
                    wrong = wrong + 1;
                end
            end
            if (wrong > 0)
                errors = errors + 1;
        end
    endtask

    // COMMANDS
    integer    expected_count = 0;
    integer    mark = 0;                        // first transfer of the command
    integer    enables_before = 0;
    integer    taken_cycle = 0;
    integer    done_cycle = 0;
    reg [31:0] status_value;
    reg [31:0] command_word;
    reg [23:0] command_address;
    reg [2:0]  command_operation;
    integer    command_size;

    task issue;
        input [2:0]   operation;
        input integer size;
        input [23:0]  location;
        begin
            write_register(ADDRESS, {8'd0, location});
            command_word = {16'd0, size[7:0] - 8'd1, 5'd0, operation};
            command_address = location;
            command_operation = operation;
            command_size = size;
            mark = transfer_count;
            enables_before = flash.write_enables;
            poll_period_max = 0;
            write_register(COMMAND, command_word);
            taken_cycle = access_cycle;
        end
    endtask

    // Reads the status back to back until busy clears.
    task wait_idle;
        input integer limit;
        integer started;
        begin
            started = now(0);
            read_status(status_value);
            while (status_value[0] && now(0) - started < limit)
                read_status(status_value);
            done_cycle = access_cycle;
            `CHECK(!status_value[0], ("still busy after %0d cycles", limit))
        end
    endtask

    function integer timeout_limit;
        input [2:0] operation;
        timeout_limit = ((operation == 3'd5) ? SECTOR_TICKS : (operation == 3'd6) ? BLOCK_TICKS :
                         PROGRAM_TICKS) * TICK + 20000;
    endfunction

    // One command from the address write to its end, with its cause and
    // count checked and its transfers checked against the command.
    task run;
        input [2:0]   operation;
        input integer size;
        input [23:0]  location;
        input [3:0]   cause;
        begin
            issue(operation, size, location);
            wait_idle(timeout_limit(operation) + 2 * PAGE_TRANSFER);
            expected_count = expected_count + 1;
            `CHECK(status_value[1] && status_value[7:4] == cause,
                   ("op %0d N %0d at 0x%06x: status 0x%08x, expected done and cause %0d",
                    operation, size, location, status_value, cause))
            `CHECK(status_value[31:16] == expected_count[15:0],
                   ("op %0d: count %0d, expected %0d", operation, status_value[31:16],
                    expected_count[15:0]))
            check_transfers(operation, size, location, cause);
        end
    endtask

    reg [7:0] expected_opcode;
    reg [23:0] expected_address;
    integer   polls;
    integer   record;

    task check_transfers;
        input [2:0]   operation;
        input integer size;
        input [23:0]  location;
        input [3:0]   cause;
        integer count;
        begin
            count = transfer_count - mark;
            polls = 0;
            if (cause != 4'd0 && cause != 4'd7 && cause != 4'd8) begin
                `CHECK(count == 0, ("refused op %0d (cause %0d) made %0d transfers", operation,
                                    cause, count))
            end else if (operation <= 3'd3) begin
                expected_opcode = (operation == 3'd1) ? 8'h9F : (operation == 3'd2) ? 8'h05 : 8'h03;
                `CHECK(count == 1 && record_opcode[mark % RING] == expected_opcode &&
                       record_bits[mark % RING] == 8 * ((operation == 3'd1) ? 4 :
                                                        (operation == 3'd2) ? 2 : size + 4),
                       ("op %0d: %0d transfers, first 0x%02x of %0d bits", operation, count,
                        record_opcode[mark % RING], record_bits[mark % RING]))
                if (operation == 3'd3)
                    `CHECK(record_address[mark % RING] == location,
                           ("read sent address 0x%06x", record_address[mark % RING]))
            end else begin
                expected_opcode = (operation == 3'd4) ? 8'h02 : (operation == 3'd5) ? 8'h20 : 8'hD8;
                expected_address = (operation == 3'd4) ? location :
                                   (operation == 3'd5) ? {location[23:12], 12'd0} :
                                   {location[23:16], 16'd0};
                `CHECK(count >= 3 && record_opcode[mark % RING] == 8'h06 &&
                       record_bits[mark % RING] == 8,
                       ("op %0d: no write enable first (%0d transfers)", operation, count))
                `CHECK(count >= 3 && record_opcode[(mark + 1) % RING] == expected_opcode &&
                       record_address[(mark + 1) % RING] == expected_address &&
                       record_bits[(mark + 1) % RING] == 8 * ((operation == 3'd4) ? size + 4 : 4),
                       ("op %0d: second transfer 0x%02x at 0x%06x, %0d bits", operation,
                        record_opcode[(mark + 1) % RING], record_address[(mark + 1) % RING],
                        record_bits[(mark + 1) % RING]))
                for (record = mark + 2; record < transfer_count; record = record + 1)
                    if (record_opcode[record % RING] == 8'h05 && record_bits[record % RING] == 16)
                        polls = polls + 1;
                `CHECK(polls == count - 2 && polls >= 1,
                       ("op %0d: %0d transfers after the command, %0d of them polls", operation,
                        count - 2, polls))
                `CHECK(poll_period_max <= POLL_CYCLES,
                       ("op %0d: polls %0d cycles apart", operation, poll_period_max))
                `CHECK(flash.write_enables == enables_before + 1,
                       ("op %0d: %0d write enables", operation, flash.write_enables - enables_before))
            end
            if (operation < 3'd4 || (cause != 4'd0 && cause != 4'd7))
                `CHECK(flash.write_enables == enables_before,
                       ("op %0d with cause %0d: the flash saw a write enable", operation, cause))
        end
    endtask

    // Expected cause with the command's transfers; a refusal sends nothing.
    task refuse;
        input [2:0]   operation;
        input integer size;
        input [23:0]  location;
        input [3:0]   cause;
        begin
            run(operation, size, location, cause);
        end
    endtask

    task expect_status;
        input [31:0] mask;
        input [31:0] value;
        input [8 * 40 - 1:0] what;
        begin
            read_status(status_value);
            `CHECK((status_value & mask) == value, ("%0s: status 0x%08x, expected 0x%08x under 0x%08x",
                                                    what, status_value, value, mask))
        end
    endtask

    // Ticks from chip select rising after the program or erase to the end
    // of the poll that ended the command.
    integer timeout_cycles;

    task check_timeout;
        input integer ticks;
        input integer start;
        input [8 * 40 - 1:0] what;
        begin
            timeout_cycles = record_end[(transfer_count - 1) % RING] - start;
            $display("%0s: timeout after %0d cycles, nominal %0d, bound %0d", what, timeout_cycles,
                     ticks * TICK, ticks * TICK + TICK + 2 * POLL_CYCLES);
            `CHECK(timeout_cycles >= ticks * TICK && timeout_cycles <= ticks * TICK + TICK +
                   2 * POLL_CYCLES, ("%0s: timeout after %0d cycles", what, timeout_cycles))
        end
    endtask

    // RESETS
    // A reset starts in the middle of the cycle before the edge given, so
    // that edge is the first to see it, and lasts length cycles. A first
    // access of the kind given is presented in the first cycle after it.
    localparam integer NO_ACCESS = 0, READ_STATUS = 1, WRITE_COMMAND = 2, WRITE_BUFFER = 3,
                       WRITE_ADDRESS = 4;
    reg [31:0] first_data;
    reg [1:0]  first_answer;
    integer    reset_edge;

    task wait_edge;
        input integer edge_number;
        begin
            while (now(0) < edge_number - 1)
                @(negedge clk);
        end
    endtask

    task reset_port;
        input integer length;
        input integer first;
        begin
            flash.cut_allowed = 1'b1;
            rst = 1'b1;
            reset_edge = now(0) + 1;
            repeat (length)
                @(negedge clk);
            rst = 1'b0;
            release_cycle = now(0) + 1;
            released = 1'b1;
            expected_count = 0;
            case (first)
                READ_STATUS: access(1'b0, STATUS, 32'd0, first_data, first_answer);
                WRITE_COMMAND: access(1'b1, COMMAND, 32'h00000001, first_data, first_answer);
                WRITE_BUFFER: access(1'b1, BUFFER, 32'hDEADBEEF, first_data, first_answer);
                WRITE_ADDRESS: access(1'b1, ADDRESS, 32'h00123456, first_data, first_answer);
                default: ;
            endcase
            if (first != NO_ACCESS) begin
                `CHECK(access_cycle == release_cycle, ("first access at cycle %0d, release %0d",
                                                       access_cycle, release_cycle))
                `CHECK(first_answer === 2'd0, ("first access after reset answered %0d",
                                               first_answer))
            end
            mark = transfer_count;
            poll_period_max = 0;
        end
    endtask

    // Waits for the recovery to end and checks that it only polled.
    task wait_recovered;
        input integer limit;
        integer started;
        integer count;
        begin
            started = now(0);
            read_status(status_value);
            while (status_value[10] && now(0) - started < limit)
                read_status(status_value);
            done_cycle = access_cycle;
            `CHECK(!status_value[10] && !status_value[0],
                   ("recovery not over after %0d cycles: 0x%08x", limit, status_value))
            count = transfer_count - mark;
            polls = 0;
            for (record = mark; record < transfer_count; record = record + 1)
                if (record_opcode[record % RING] == 8'h05 && record_bits[record % RING] == 16)
                    polls = polls + 1;
            `CHECK(polls == count && polls >= 1, ("recovery made %0d transfers, %0d polls", count,
                                                  polls))
            `CHECK(poll_period_max <= POLL_CYCLES, ("recovery polls %0d cycles apart",
                                                    poll_period_max))
            flash.cut_allowed = 1'b0;
        end
    endtask

    // Power-up: a reset, the recovery and, if asked, an identification.
    task start;
        input identify;
        begin
            @(negedge clk);
            reset_port(4, NO_ACCESS);
            wait_recovered(BLOCK_TICKS * TICK + 4000);
            `CHECK(status_value == 32'd0, ("status after the recovery 0x%08x", status_value))
            if (identify) begin
                run(3'd1, 1, 24'd0, 4'd0);
                `CHECK(status_value[3], ("not identified"))
            end
        end
    endtask

    // FLASH CONTENTS
    reg [7:0] copy [0:255];

    task expect_flash;
        input integer first;
        input integer size;
        input integer source;                   // 0 host buffer, 1 erased, 2 unchanged copy
        integer position;
        integer wrong;
        reg [7:0] expected;
        begin
            wrong = 0;
            for (position = 0; position < size; position = position + 1) begin
                expected = (source == 0) ? host_buffer[position] :
                           (source == 1) ? 8'hFF : copy[position];
                if (flash.peek(first + position) !== expected) begin
                    if (wrong < 4)
                        $display("ERROR tb_unit_flash cycle %0d: flash 0x%06x is 0x%02x, expected 0x%02x",
                                 now(0), first + position, flash.peek(first + position), expected);
                    wrong = wrong + 1;
                end
            end
            if (wrong > 0)
                errors = errors + 1;
        end
    endtask

    task program_page;
        input [23:0]  location;
        input integer size;
        input integer seed;
        integer position;
        begin
            fill_buffer(seed);
            for (position = 0; position < size; position = position + 1)
                copy[position] = flash.peek(location + position) & host_buffer[position];
            run(3'd4, size, location, 4'd0);
            `CHECK(program_size == size, ("program sent %0d bytes", program_size))
            for (position = 0; position < size; position = position + 1)
                `CHECK(program_data[position] === host_buffer[position],
                       ("program byte %0d sent 0x%02x, buffer 0x%02x", position,
                        program_data[position], host_buffer[position]))
            expect_flash(location, size, 2);
        end
    endtask

    // Reads a range into a buffer holding another pattern, and checks both
    // the bytes read and the rest of the buffer.
    task read_back;
        input [23:0]  location;
        input integer size;
        integer position;
        begin
            fill_buffer(32'h7777);
            for (position = 0; position < size; position = position + 1)
                host_buffer[position] = flash.peek(location + position);
            run(3'd3, size, location, 4'd0);
            check_buffer("read back");
        end
    endtask

    // TIMING OF A PAGE
    integer share;
    integer share_max = 0;
    real    wip_cycles;

    task page_timing;
        input real    program_ns;
        input [23:0]  location;
        begin
            flash.program_ns = program_ns;
            flash.erase_pages(location, 256);
            fill_buffer(location);
            run(3'd4, 256, location, 4'd0);
            expect_flash(location, 256, 0);
            wip_cycles = (flash.busy_end - flash.busy_start) / 8.0;
            share = done_cycle - taken_cycle - $rtoi(wip_cycles);
            if (share > share_max)
                share_max = share;
            `CHECK(record_end[mark % RING] - record_start[mark % RING] == 32,
                   ("write enable took %0d cycles",
                    record_end[mark % RING] - record_start[mark % RING]))
            `CHECK(record_end[(mark + 1) % RING] - record_start[(mark + 1) % RING] == PAGE_TRANSFER,
                   ("page program took %0d cycles",
                    record_end[(mark + 1) % RING] - record_start[(mark + 1) % RING]))
            `CHECK(share <= PAGE_SHARE, ("port's share of a page %0d cycles", share))
            $display("page at 0x%06x: flash busy %0.1f cycles, command %0d cycles, share %0d, first transfer %0d cycles after the command, gaps %0d and %0d",
                     location, wip_cycles, done_cycle - taken_cycle, share,
                     record_start[mark % RING] - taken_cycle,
                     record_start[(mark + 1) % RING] - record_end[mark % RING],
                     record_start[(mark + 2) % RING] - record_end[(mark + 1) % RING]);
            flash.program_ns = PROGRAM_TYPICAL_NS;
        end
    endtask

    // CASES
    `include "cases.vh"

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "registers";
        if ($value$plusargs("output_ps=%f", output_ns))
            output_ns = output_ns / 1000.0;
        if ($value$plusargs("board_ps=%f", board_ns))
            board_ns = board_ns / 1000.0;
        if ($value$plusargs("tco_ps=%f", tco_ns))
            tco_ns = tco_ns / 1000.0;
        flash.tco_ns = tco_ns;
        $display("case %0s: C = 2^%0d, T = %0d, output %0.1f ns, board %0.1f ns, tco %0.1f ns",
                 case_name, CAPACITY_LOG2, TICK_LOG2, output_ns, board_ns, tco_ns);
        run_case;
        `CHECK(flash.errors == 0, ("the flash model flagged %0d protocol errors", flash.errors))
        if (errors == 0)
            $display("PASS unit_flash %0s (%0d cycles, %0d transfers)", case_name, now(0),
                     transfer_count);
        else
            $display("FAIL unit_flash %0s: %0d errors", case_name, errors);
        $finish;
    end

    // Each case has at most about 3 million cycles.
    initial begin
        #30000000;
        $display("FAIL unit_flash %0s: time-out", case_name);
        $finish;
    end

endmodule

`default_nettype wire
