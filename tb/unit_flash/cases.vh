    integer    step;
    integer    other;
    integer    started_at;
    integer    transfer_begin;
    reg [31:0] value;
    reg [7:0]  saved [0:255];

    // Waits for transfer number mark + offset to begin and gives the cycle
    // in which its chip select fell.
    task wait_transfer;
        input integer offset;
        integer started;
        begin
            started = now(0);
            while (!(transfer_count == mark + offset && monitor_cs === 1'b0) &&
                   now(0) - started < 20000)
                @(negedge clk);
            `CHECK(transfer_count == mark + offset, ("transfer %0d of the command not seen", offset))
            transfer_begin = transfer_start;
        end
    endtask

    task check_identity;
        input [23:0] expected;
        begin
            read_register(IDENTITY, value);
            `CHECK(value[23:0] == expected, ("identification word 0x%06x, expected 0x%06x",
                                             value[23:0], expected))
        end
    endtask

    task check_flash_status;
        input [7:0] expected;
        begin
            read_register(IDENTITY, value);
            `CHECK(value[31:24] == expected, ("flash status byte 0x%02x, expected 0x%02x",
                                              value[31:24], expected))
        end
    endtask

    // The recovery must end within two polls after write-in-progress cleared.
    task check_recovery_end;
        integer clear_cycle;
        integer end_cycle;
        begin
            clear_cycle = $rtoi(flash.busy_end / 8.0);
            end_cycle = record_end[(transfer_count - 1) % RING];
            $display("recovery ended %0d cycles after write-in-progress cleared",
                     end_cycle - clear_cycle);
            `CHECK(flash.busy_end > 0.0 && end_cycle >= clear_cycle &&
                   end_cycle <= clear_cycle + 2 * POLL_CYCLES + 2,
                   ("recovery ended at %0d, write-in-progress cleared at %0d", end_cycle,
                    clear_cycle))
        end
    endtask

    // The reset raised chip select by its second edge, inside a byte or not.
    task check_cut;
        begin
            `CHECK(record_cut[(transfer_count - 1) % RING] &&
                   record_end[(transfer_count - 1) % RING] >= reset_edge - 1 &&
                   record_end[(transfer_count - 1) % RING] <= reset_edge + 1,
                   ("chip select rose at %0d, reset at %0d", record_end[(transfer_count - 1) % RING],
                    reset_edge))
        end
    endtask

    // REGISTERS, STATUS BITS, IDENTIFICATION
    task case_registers;
        begin
            @(negedge clk);
            reset_port(4, READ_STATUS);
            `CHECK(first_data === 32'h00000401, ("status in the first cycle after reset 0x%08x",
                                                 first_data))
            read_register(ADDRESS, value);
            `CHECK(value[23:0] == 24'd0, ("address after reset 0x%06x", value[23:0]))
            check_identity(24'd0);
            wait_recovered(4000);
            `CHECK(status_value == 32'd0, ("status after the recovery 0x%08x", status_value))

            // Undecoded addresses of the port's range
            for (step = 0; step < 7; step = step + 1) begin
                case (step)
                    0: value = 32'h104;
                    1: value = 32'h105;
                    2: value = 32'h10F;
                    3: value = 32'h140;
                    4: value = 32'h17F;
                    5: value = 32'h1C0;
                    default: value = 32'h1FF;
                endcase
                access(1'b0, value[19:0], 32'd0, read_value, answer_value);
                `CHECK(answer_value === 2'd2, ("read of 0x%05x answered %0d", value[19:0],
                                               answer_value))
                access(1'b1, value[19:0], 32'hFFFFFFFF, read_value, answer_value);
                `CHECK(answer_value === 2'd2, ("write of 0x%05x answered %0d", value[19:0],
                                               answer_value))
            end

            // Read-only registers ignore writes
            write_register(STATUS, 32'hFFFFFFFF);
            write_register(IDENTITY, 32'hFFFFFFFF);
            expect_status(32'hFFFFFFFF, 32'd0, "status after a write");
            check_identity(24'd0);

            write_register(ADDRESS, 32'h00ABCDEF);
            read_register(ADDRESS, value);
            `CHECK(value[23:0] == 24'hABCDEF, ("address read back 0x%06x", value[23:0]))
            fill_buffer(1);
            check_buffer("buffer write and read");

            // Bad operations, counted
            run(3'd0, 1, 24'd0, 4'd1);
            run(3'd7, 7, 24'd0, 4'd1);
            read_register(COMMAND, value);
            `CHECK(value == command_word, ("command read back 0x%08x, written 0x%08x", value,
                                           command_word))
            `CHECK(!status_value[3], ("identified without an identification"))

            run(3'd1, 1, 24'd0, 4'd0);
            `CHECK(status_value == {16'd3, 16'h000A}, ("status after the identification 0x%08x",
                                                       status_value))
            check_identity({8'hA5, 8'h40, CAPACITY_LOG2[7:0]});

            // Status command, with the write enable latch of the model set
            flash.wel = 1'b1;
            run(3'd2, 1, 24'd0, 4'd0);
            check_flash_status(8'h02);
            flash.wel = 1'b0;
            run(3'd2, 1, 24'd0, 4'd0);
            check_flash_status(8'h00);

            // Busy and done while a command runs
            fill_buffer(2);
            issue(3'd4, 256, 24'h000000);
            expect_status(32'h0000FFFF, BUSY | IDENTIFIED, "status during a program");
            wait_idle(20000);
            expected_count = expected_count + 1;
            `CHECK(status_value == {expected_count[15:0], 16'h000A},
                   ("status after the program 0x%08x", status_value))
            check_transfers(3'd4, 256, 24'h000000, 4'd0);
            expect_flash(24'h000000, 256, 0);
            read_register(COMMAND, value);
            `CHECK(value == 32'h0000FF04, ("command read back 0x%08x", value))
            `CHECK(expected_count == 6, ("count"))
        end
    endtask

    // COMMAND COUNT MODULO 65,536
    task case_count;
        begin
            start(1'b0);
            for (step = 1; step <= 65538; step = step + 1) begin
                write_register(COMMAND, 32'h00000000);
                read_status(status_value);
                while (status_value[0])
                    read_status(status_value);
                if (status_value[31:16] != step % 65536 || status_value[7:4] != 4'd1) begin
                    `CHECK(0, ("command %0d: status 0x%08x", step, status_value))
                    step = 70000;
                end
            end
            $display("count after 65,538 commands: %0d", status_value[31:16]);
        end
    endtask

    // PROGRAMS, READS AND ERASES, PAGE TIMING
    task case_program;
        begin
            start(1'b1);

            // Both ends of the primary region
            program_page(24'h000000, 256, 11);
            read_back(24'h000000, 256);
            `CHECK(record_end[mark % RING] - record_start[mark % RING] == PAGE_TRANSFER,
                   ("read of 256 bytes took %0d cycles", record_end[mark % RING] -
                    record_start[mark % RING]))
            program_page(24'h3FFF00, 256, 12);
            read_back(24'h3FFF00, 256);
            program_page(24'h3FFFFF, 1, 13);
            read_back(24'h3FFFFF, 1);
            read_back(24'h3FFFF0, 16);

            // Part pages that end at the page boundary
            program_page(24'h0001F0, 16, 14);
            read_back(24'h0001F0, 16);
            program_page(24'h000280, 128, 15);
            read_back(24'h000200, 256);

            // A second program only clears bits
            for (step = 0; step < 256; step = step + 1)
                saved[step] = flash.peek(step);
            fill_buffer(16);
            run(3'd4, 256, 24'h000000, 4'd0);
            for (step = 0; step < 256; step = step + 1)
                copy[step] = saved[step] & host_buffer[step];
            expect_flash(24'h000000, 256, 2);
            read_back(24'h000000, 256);

            // Reads of the golden image and the jump page
            for (step = 0; step < 256; step = step + 1) begin
                flash.poke(CAPACITY - 256 + step, step ^ 8'h3C);
                flash.poke(24'h400000 + step, step ^ 8'hC3);
            end
            read_back(CAPACITY - 256, 256);
            read_back(CAPACITY - 1, 1);
            read_back(24'h400000, 256);
            read_back(24'h3FFF80, 256);

            // Erases take the sector or block that holds the address
            flash.poke(24'h000FFF, 8'h00);
            flash.poke(24'h001000, 8'h00);
            flash.poke(24'h001FFF, 8'h00);
            flash.poke(24'h002000, 8'h00);
            run(3'd5, 1, 24'h001234, 4'd0);
            `CHECK(flash.erase_first == 32'h001000 && flash.erase_size == 4096,
                   ("sector erase of 0x%06x, %0d bytes", flash.erase_first, flash.erase_size))
            `CHECK(flash.peek(24'h000FFF) == 8'h00 && flash.peek(24'h001000) == 8'hFF &&
                   flash.peek(24'h001FFF) == 8'hFF && flash.peek(24'h002000) == 8'h00,
                   ("sector erase range"))
            flash.poke(24'h3EFFFF, 8'h00);
            flash.poke(24'h3F0000, 8'h00);
            run(3'd6, 1, 24'h3FFFFF, 4'd0);
            `CHECK(flash.erase_first == 32'h3F0000 && flash.erase_size == 65536,
                   ("block erase of 0x%06x, %0d bytes", flash.erase_first, flash.erase_size))
            `CHECK(flash.peek(24'h3EFFFF) == 8'h00 && flash.peek(24'h3F0000) == 8'hFF &&
                   flash.peek(24'h3FFF00) == 8'hFF && flash.peek(24'h3FFFFF) == 8'hFF,
                   ("block erase range"))
            read_back(24'h3FFF00, 256);

            // Time per page, with the flash clearing at several phases of the polls
            for (step = 0; step < 6; step = step + 1)
                page_timing(PROGRAM_TYPICAL_NS + step * 8.0 * POLL_CYCLES / 6.0,
                            24'h010000 + 256 * step);
            page_timing(PROGRAM_MAX_NS, 24'h010800);
            page_timing(0.0, 24'h010900);
            $display("largest share of a page %0d cycles, limit %0d", share_max, PAGE_SHARE);
            `CHECK(gap_min >= GAP_CYCLES, ("chip select high for %0d cycles", gap_min))
            $display("shortest chip select high time %0d cycles", gap_min);

            // The assumed maximum times end well
            flash.sector_ns = SECTOR_MAX_NS;
            run(3'd5, 1, 24'h020000, 4'd0);
            flash.block_ns = BLOCK_MAX_NS;
            run(3'd6, 1, 24'h030000, 4'd0);
        end
    endtask

    // REFUSALS AND THEIR ORDER
    task case_refusals;
        begin
            start(1'b0);

            // Not identified
            refuse(3'd4, 1, 24'h000000, 4'd3);
            refuse(3'd5, 1, 24'h000000, 4'd3);
            refuse(3'd6, 1, 24'h000000, 4'd3);
            refuse(3'd0, 1, 24'h000000, 4'd1);
            refuse(3'd7, 1, 24'h000000, 4'd1);
            refuse(3'd4, 2, 24'h4000FF, 4'd3);
            refuse(3'd6, 1, CAPACITY - 1, 4'd3);

            // Reads need no identification, only a range within C
            run(3'd3, 16, 24'h000000, 4'd0);
            run(3'd3, 256, CAPACITY - 256, 4'd0);
            run(3'd3, 1, CAPACITY - 1, 4'd0);
            refuse(3'd3, 256, CAPACITY - 255, 4'd6);
            refuse(3'd3, 2, CAPACITY - 1, 4'd6);
            refuse(3'd3, 256, 24'hFFFF01, 4'd6);
            if (CAPACITY_LOG2 < 24) begin
                refuse(3'd3, 1, CAPACITY, 4'd6);
                refuse(3'd3, 1, 24'hFFFFFF, 4'd6);
            end
            refuse(3'd0, 2, CAPACITY - 1, 4'd1);

            // Identified: region before page
            run(3'd1, 1, 24'd0, 4'd0);
            refuse(3'd4, 1, 24'h400000, 4'd4);
            refuse(3'd4, 256, CAPACITY - 256, 4'd4);
            refuse(3'd4, 1, CAPACITY - 1, 4'd4);
            refuse(3'd4, 256, 24'h7FFF00, 4'd4);
            refuse(3'd4, 1, 24'hFFFFFF, 4'd4);
            refuse(3'd5, 1, 24'h400000, 4'd4);
            refuse(3'd5, 1, CAPACITY - 256, 4'd4);
            refuse(3'd5, 1, CAPACITY - 4096, 4'd4);
            refuse(3'd6, 1, 24'h400000, 4'd4);
            refuse(3'd6, 1, 24'h4FFFFF, 4'd4);
            refuse(3'd6, 1, CAPACITY - 1, 4'd4);
            refuse(3'd4, 2, 24'h4000FF, 4'd4);
            refuse(3'd4, 256, 24'h000001, 4'd5);
            refuse(3'd4, 2, 24'h0000FF, 4'd5);
            refuse(3'd4, 129, 24'h3FFF80, 4'd5);
            refuse(3'd4, 256, 24'h3FFF01, 4'd5);

            // A program from the last primary byte into the golden image
            // touches both causes. The address is inside the region, so the
            // page cause is read from the text, and the region cause is
            // reported as a reading of its own.
            issue(3'd4, 2, 24'h3FFFFF);
            wait_idle(20000);
            expected_count = expected_count + 1;
            $display("program of 2 bytes at 0x3FFFFF: cause %0d", status_value[7:4]);
            `CHECK(status_value[7:4] == 4'd5 || status_value[7:4] == 4'd4,
                   ("program at 0x3FFFFF of 2 bytes: cause %0d", status_value[7:4]))
            check_transfers(3'd4, 2, 24'h3FFFFF, 4'd5);

            // Programs that end at a page boundary are taken
            program_page(24'h000080, 128, 21);
            program_page(24'h3FFF00, 256, 22);

            // Stuck: after the bad operation, before everything else
            flash.status_stuck = 1'b1;
            run(3'd4, 1, 24'h000100, 4'd7);
            flash.status_stuck = 1'b0;
            `CHECK(status_value[2], ("not stuck after a timeout"))
            refuse(3'd0, 1, 24'h000000, 4'd1);
            refuse(3'd4, 1, 24'h400000, 4'd2);
            refuse(3'd4, 256, 24'h000001, 4'd2);
            refuse(3'd5, 1, 24'h000000, 4'd2);
            refuse(3'd6, 1, CAPACITY - 1, 4'd2);
            run(3'd3, 4, 24'h000000, 4'd0);
            refuse(3'd3, 256, CAPACITY - 255, 4'd6);
            run(3'd1, 1, 24'd0, 4'd0);
            `CHECK(status_value[3] && status_value[2], ("identified and stuck: 0x%08x", status_value))
            flash.id_capacity = CAPACITY_LOG2 - 1;
            run(3'd1, 1, 24'd0, 4'd8);
            refuse(3'd4, 1, 24'h000000, 4'd2);
            run(3'd2, 1, 24'd0, 4'd0);
            `CHECK(!status_value[2], ("stuck after a clear status"))
            refuse(3'd4, 1, 24'h000000, 4'd3);
            flash.id_capacity = CAPACITY_LOG2;
            run(3'd1, 1, 24'd0, 4'd0);
            program_page(24'h000200, 1, 23);
        end
    endtask

    // WRITES WHILE BUSY
    task case_busy;
        begin
            start(1'b1);

            // Buffer writes while a program reads the buffer. The refusal
            // before it leaves a cause that taking the program must clear.
            run(3'd0, 1, 24'd0, 4'd1);
            fill_buffer(31);
            for (step = 0; step < 256; step = step + 1)
                saved[step] = host_buffer[step];
            issue(3'd4, 256, 24'h000100);
            wait_transfer(1);
            repeat (200)
                @(negedge clk);
            for (step = 0; step < 64; step = step + 1)
                write_register(BUFFER + step, 32'h0F0F0F0F ^ step);
            expect_status(BUSY | IGNORED_COMMAND | IGNORED_BUFFER | DONE | CAUSE,
                          BUSY | IGNORED_BUFFER, "after buffer writes while busy");
            read_register(BUFFER + 5, value);
            `CHECK(value == {saved[20], saved[21], saved[22], saved[23]},
                   ("buffer read while busy 0x%08x", value))

            // Command and address writes while busy
            other = flash.erases;
            write_register(COMMAND, 32'h00000005);
            write_register(ADDRESS, 32'h00123456);
            expect_status(BUSY | IGNORED_COMMAND | IGNORED_BUFFER,
                          BUSY | IGNORED_COMMAND | IGNORED_BUFFER, "after a command while busy");
            read_register(ADDRESS, value);
            `CHECK(value[23:0] == 24'h000100, ("address changed while busy to 0x%06x",
                                               value[23:0]))
            wait_idle(20000);
            expected_count = expected_count + 1;
            `CHECK(status_value == {expected_count[15:0], 16'h030A},
                   ("status after the program 0x%08x", status_value))
            check_transfers(3'd4, 256, 24'h000100, 4'd0);
            for (step = 0; step < 256; step = step + 1)
                host_buffer[step] = saved[step];
            for (step = 0; step < 256; step = step + 1)
                `CHECK(program_data[step] === saved[step],
                       ("program byte %0d sent 0x%02x, buffer held 0x%02x", step,
                        program_data[step], saved[step]))
            expect_flash(24'h000100, 256, 0);
            check_buffer("buffer after ignored writes");
            `CHECK(flash.erases == other, ("an ignored erase reached the flash"))
            read_register(COMMAND, value);
            `CHECK(value == 32'h0000FF04, ("command read back 0x%08x", value))

            // The next command taken clears both bits
            run(3'd2, 1, 24'd0, 4'd0);
            `CHECK((status_value & (IGNORED_COMMAND | IGNORED_BUFFER)) == 0,
                   ("ignored bits after the next command: 0x%08x", status_value))

            // A command write during the polls of an erase
            issue(3'd5, 1, 24'h005000);
            wait_transfer(2);
            write_register(COMMAND, 32'h00000001);
            wait_idle(SECTOR_TICKS * TICK + 4000);
            expected_count = expected_count + 1;
            `CHECK(status_value == {expected_count[15:0], 16'h010A},
                   ("status after the erase 0x%08x", status_value))
            check_transfers(3'd5, 1, 24'h005000, 4'd0);

            // A buffer write during a read command
            for (step = 0; step < 256; step = step + 1)
                flash.poke(24'h000200 + step, 8'h80 ^ step);
            fill_buffer(32);
            issue(3'd3, 256, 24'h000200);
            wait_transfer(0);
            repeat (2000)
                @(negedge clk);
            write_register(BUFFER + 60, 32'h12345678);
            read_register(BUFFER, value);
            wait_idle(20000);
            expected_count = expected_count + 1;
            `CHECK(status_value == {expected_count[15:0], 16'h020A},
                   ("status after the read 0x%08x", status_value))
            for (step = 0; step < 256; step = step + 1)
                host_buffer[step] = 8'h80 ^ step;
            check_buffer("read with an ignored buffer write");
        end
    endtask

    // TIMEOUTS AND THE STUCK FLAG
    task case_timeouts;
        begin
            start(1'b1);

            flash.status_stuck = 1'b1;
            fill_buffer(40);
            run(3'd4, 1, 24'h000000, 4'd7);
            `CHECK(status_value[2] && !status_value[0], ("after a program timeout 0x%08x",
                                                         status_value))
            check_timeout(PROGRAM_TICKS, record_end[(mark + 1) % RING], "program");
            refuse(3'd4, 1, 24'h000000, 4'd2);
            run(3'd2, 1, 24'd0, 4'd0);
            `CHECK(status_value[2], ("stuck cleared while the status still reads busy"))
            check_flash_status(8'h01);
            flash.status_stuck = 1'b0;
            run(3'd2, 1, 24'd0, 4'd0);
            `CHECK(!status_value[2], ("stuck not cleared by a clear status"))
            check_flash_status(8'h00);

            flash.status_stuck = 1'b1;
            run(3'd5, 1, 24'h010000, 4'd7);
            check_timeout(SECTOR_TICKS, record_end[(mark + 1) % RING], "sector erase");
            flash.status_stuck = 1'b0;
            run(3'd2, 1, 24'd0, 4'd0);
            flash.status_stuck = 1'b1;
            run(3'd6, 1, 24'h020000, 4'd7);
            check_timeout(BLOCK_TICKS, record_end[(mark + 1) % RING], "block erase");

            // Recovery with a status that never clears
            reset_port(4, READ_STATUS);
            `CHECK(first_data === 32'h00000401, ("status in the first cycle after reset 0x%08x",
                                                 first_data))
            wait_recovered(BLOCK_TICKS * TICK + 4000);
            `CHECK(status_value == STUCK, ("status after a stuck recovery 0x%08x", status_value))
            check_timeout(BLOCK_TICKS, release_cycle, "recovery");
            run(3'd1, 1, 24'd0, 4'd0);
            refuse(3'd4, 1, 24'h000000, 4'd2);
            flash.status_stuck = 1'b0;
            run(3'd2, 1, 24'd0, 4'd0);
            `CHECK(status_value == {expected_count[15:0], 16'h000A},
                   ("status after the flash cleared 0x%08x", status_value))

            // Flash times at the assumed maximum and just short of the timeout
            flash.program_ns = PROGRAM_MAX_NS;
            program_page(24'h000100, 256, 41);
            flash.program_ns = 8.0 * (PROGRAM_TICKS * TICK - 80);
            program_page(24'h000200, 16, 42);
            flash.sector_ns = 8.0 * (SECTOR_TICKS * TICK - 80);
            run(3'd5, 1, 24'h030000, 4'd0);
            flash.block_ns = BLOCK_MAX_NS;
            run(3'd6, 1, 24'h040000, 4'd0);
        end
    endtask

    // RESET DURING A READ
    task case_reset_read;
        begin
            start(1'b1);
            for (step = 0; step < 256; step = step + 1)
                flash.poke(24'h000200 + step, step);

            // Inside a byte, with a status read in the first cycle after
            issue(3'd3, 256, 24'h000200);
            wait_transfer(0);
            wait_edge(transfer_begin + 32 * 10 + 6);
            reset_port(3, READ_STATUS);
            `CHECK(first_data === 32'h00000401, ("status in the first cycle after reset 0x%08x",
                                                 first_data))
            check_cut;
            wait_recovered(4000);
            `CHECK(status_value == 32'd0, ("status after the recovery 0x%08x", status_value))
            refuse(3'd4, 1, 24'h000000, 4'd3);

            // On a byte boundary, with a command write in the first cycle after
            run(3'd1, 1, 24'd0, 4'd0);
            issue(3'd3, 256, 24'h000200);
            wait_transfer(0);
            wait_edge(transfer_begin + 32 * 8);
            reset_port(2, WRITE_COMMAND);
            check_cut;
            wait_recovered(4000);
            `CHECK(status_value == IGNORED_COMMAND, ("status after a command in the first cycle 0x%08x",
                                                     status_value))

            // With an address write in the first cycle after
            issue(3'd3, 256, 24'h000200);
            wait_transfer(0);
            wait_edge(transfer_begin + 32 * 100 + 17);
            reset_port(1, WRITE_ADDRESS);
            wait_recovered(4000);
            `CHECK(status_value == IGNORED_COMMAND, ("status after an address write in the first cycle 0x%08x",
                                                     status_value))
            read_register(ADDRESS, value);
            `CHECK(value[23:0] == 24'd0, ("address written in the first cycle: 0x%06x", value[23:0]))

            run(3'd1, 1, 24'd0, 4'd0);
            read_back(24'h000200, 256);
        end
    endtask

    // RESET DURING A PROGRAM
    task case_reset_program;
        begin
            start(1'b1);
            flash.program_ns = 20000.0;

            // On the boundary after the first data byte, with a buffer write in
            // the first cycle after and a command during the recovery
            fill_buffer(51);
            other = flash.programs;
            issue(3'd4, 256, 24'h000300);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 5);
            reset_port(3, WRITE_BUFFER);
            check_cut;
            `CHECK(flash.programs == other + 1 && flash.program_bytes == 1 &&
                   flash.program_first == 32'h000300,
                   ("flash took %0d programs of %0d bytes at 0x%06x", flash.programs - other,
                    flash.program_bytes, flash.program_first))
            repeat (300)
                @(negedge clk);
            write_register(COMMAND, 32'h00000001);
            expect_status(BUSY | RECOVERING, BUSY | RECOVERING, "recovery after a program");
            wait_recovered(20000);
            `CHECK(status_value == (IGNORED_COMMAND | IGNORED_BUFFER),
                   ("status after the recovery 0x%08x", status_value))
            check_recovery_end;
            `CHECK(flash.peek(24'h000300) == host_buffer[0] && flash.peek(24'h000301) == 8'hFF,
                   ("after a program cut after one byte: 0x%02x 0x%02x", flash.peek(24'h000300),
                    flash.peek(24'h000301)))

            // On the boundary after 100 data bytes
            run(3'd1, 1, 24'd0, 4'd0);
            fill_buffer(52);
            issue(3'd4, 256, 24'h000400);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 104);
            reset_port(2, NO_ACCESS);
            check_cut;
            wait_recovered(20000);
            check_recovery_end;
            expect_flash(24'h000400, 100, 0);
            expect_flash(24'h000464, 156, 1);

            // Inside a data byte: nothing is programmed
            run(3'd1, 1, 24'd0, 4'd0);
            fill_buffer(53);
            other = flash.programs;
            issue(3'd4, 256, 24'h000500);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 20 + 13);
            reset_port(2, READ_STATUS);
            check_cut;
            wait_recovered(4000);
            `CHECK(flash.programs == other, ("a program cut inside a byte was executed"))
            expect_flash(24'h000500, 256, 1);

            // After the address and before any data: nothing is programmed
            run(3'd1, 1, 24'd0, 4'd0);
            issue(3'd4, 256, 24'h000600);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 4);
            reset_port(2, NO_ACCESS);
            wait_recovered(4000);
            `CHECK(flash.programs == other, ("a program without data was executed"))

            // During the polls of a whole page
            run(3'd1, 1, 24'd0, 4'd0);
            fill_buffer(54);
            issue(3'd4, 256, 24'h000700);
            wait_transfer(3);
            reset_port(2, READ_STATUS);
            wait_recovered(20000);
            check_recovery_end;
            expect_flash(24'h000700, 256, 0);
            flash.program_ns = PROGRAM_TYPICAL_NS;
            run(3'd1, 1, 24'd0, 4'd0);
            read_back(24'h000300, 256);
            read_back(24'h000400, 256);
            read_back(24'h000700, 256);
        end
    endtask

    // RESET DURING AN ERASE
    task case_reset_erase;
        begin
            start(1'b1);
            flash.sector_ns = 30000.0;

            // Chip select rising after the last address byte: the sector is erased
            flash.poke(24'h002000, 8'h00);
            flash.poke(24'h002FFF, 8'h00);
            other = flash.erases;
            issue(3'd5, 1, 24'h002345);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 4);
            reset_port(3, READ_STATUS);
            `CHECK(first_data === 32'h00000401, ("status in the first cycle after reset 0x%08x",
                                                 first_data))
            check_cut;
            `CHECK(flash.erases == other + 1 && flash.erase_first == 32'h002000,
                   ("erase after the last address byte not taken"))
            wait_recovered(20000);
            check_recovery_end;
            `CHECK(flash.peek(24'h002000) == 8'hFF && flash.peek(24'h002FFF) == 8'hFF,
                   ("sector not erased"))

            // Inside the command: nothing is erased
            flash.poke(24'h003000, 8'h00);
            run(3'd1, 1, 24'd0, 4'd0);
            other = flash.erases;
            issue(3'd5, 1, 24'h003000);
            wait_transfer(1);
            wait_edge(transfer_begin + 32 * 3 + 9);
            reset_port(2, NO_ACCESS);
            check_cut;
            wait_recovered(4000);
            `CHECK(flash.erases == other && flash.peek(24'h003000) == 8'h00,
                   ("an erase cut inside a byte was executed"))

            // During the polls of a block erase at the assumed maximum time
            flash.block_ns = BLOCK_MAX_NS;
            flash.poke(24'h050000, 8'h00);
            run(3'd1, 1, 24'd0, 4'd0);
            issue(3'd6, 1, 24'h050000);
            wait_transfer(3);
            repeat (1000)
                @(negedge clk);
            reset_port(2, WRITE_COMMAND);
            wait_recovered(BLOCK_TICKS * TICK + 4000);
            `CHECK(status_value == IGNORED_COMMAND, ("status after the recovery 0x%08x",
                                                     status_value))
            check_recovery_end;
            `CHECK(flash.peek(24'h050000) == 8'hFF, ("block not erased"))
        end
    endtask

    // ABSENT FLASH AND OTHER PARTS
    task case_miso0;
        begin
            flash.miso_stuck = 2'd1;
            start(1'b0);
            run(3'd1, 1, 24'd0, 4'd8);
            `CHECK(!status_value[3], ("identified with MISO at 0"))
            check_identity(24'h000000);
            refuse(3'd4, 1, 24'h000000, 4'd3);
            refuse(3'd5, 1, 24'h000000, 4'd3);
            refuse(3'd6, 1, 24'h000000, 4'd3);
            run(3'd2, 1, 24'd0, 4'd0);
            check_flash_status(8'h00);
            `CHECK(flash.write_enables == 0, ("write enable with MISO at 0"))
        end
    endtask

    task case_miso1;
        begin
            flash.miso_stuck = 2'd2;
            @(negedge clk);
            reset_port(4, READ_STATUS);
            `CHECK(first_data === 32'h00000401, ("status in the first cycle after reset 0x%08x",
                                                 first_data))
            wait_recovered(BLOCK_TICKS * TICK + 4000);
            `CHECK(status_value == STUCK, ("status after the recovery 0x%08x", status_value))
            check_timeout(BLOCK_TICKS, release_cycle, "recovery with MISO at 1");
            run(3'd1, 1, 24'd0, 4'd8);
            check_identity(24'hFFFFFF);
            refuse(3'd4, 1, 24'h000000, 4'd2);
            refuse(3'd6, 1, 24'h000000, 4'd2);
            run(3'd2, 1, 24'd0, 4'd0);
            check_flash_status(8'hFF);
            `CHECK(status_value[2], ("stuck cleared with MISO at 1"))
            `CHECK(flash.write_enables == 0, ("write enable with MISO at 1"))

            // MISO failing at 1 after an identification: the program times out
            flash.miso_stuck = 2'd0;
            run(3'd2, 1, 24'd0, 4'd0);
            run(3'd1, 1, 24'd0, 4'd0);
            flash.miso_stuck = 2'd2;
            fill_buffer(81);
            run(3'd4, 1, 24'h000000, 4'd7);
            check_timeout(PROGRAM_TICKS, record_end[(mark + 1) % RING], "program with MISO at 1");
            flash.miso_stuck = 2'd0;
        end
    endtask

    task case_capacity;
        begin
            start(1'b0);
            other = (CAPACITY_LOG2 == 24) ? 23 : 24;
            flash.id_capacity = other;
            run(3'd1, 1, 24'd0, 4'd8);
            check_identity({8'hA5, 8'h40, other[7:0]});
            refuse(3'd4, 1, 24'h000000, 4'd3);
            flash.id_capacity = CAPACITY_LOG2 + 1;
            run(3'd1, 1, 24'd0, 4'd8);
            flash.id_capacity = CAPACITY_LOG2;
            flash.id_manufacturer = 8'h00;
            run(3'd1, 1, 24'd0, 4'd8);
            flash.id_manufacturer = 8'hFF;
            run(3'd1, 1, 24'd0, 4'd8);
            check_identity({8'hFF, 8'h40, CAPACITY_LOG2[7:0]});
            refuse(3'd5, 1, 24'h000000, 4'd3);
            flash.id_manufacturer = 8'h01;
            run(3'd1, 1, 24'd0, 4'd0);
            `CHECK(status_value[3], ("not identified with manufacturer 0x01"))
            program_page(24'h000000, 4, 61);

            // An identification that fails clears the identified flag again
            flash.id_capacity = other;
            run(3'd1, 1, 24'd0, 4'd8);
            `CHECK(!status_value[3], ("still identified after a failed identification"))
            refuse(3'd4, 1, 24'h000000, 4'd3);
            refuse(3'd6, 1, 24'h000000, 4'd3);
            flash.id_capacity = CAPACITY_LOG2;
            run(3'd1, 1, 24'd0, 4'd0);
            program_page(24'h3FFF00, 256, 62);
        end
    endtask

    // One page written and read back, for the delay corners.
    task case_transfers;
        begin
            start(1'b1);
            program_page(24'h000000, 256, 71);
            read_back(24'h000000, 256);
            run(3'd2, 1, 24'd0, 4'd0);
            check_flash_status(8'h00);
        end
    endtask

    task run_case;
        begin
            if (case_name == "registers")
                case_registers;
            else if (case_name == "count")
                case_count;
            else if (case_name == "program")
                case_program;
            else if (case_name == "refusals")
                case_refusals;
            else if (case_name == "busy")
                case_busy;
            else if (case_name == "timeouts")
                case_timeouts;
            else if (case_name == "reset_read")
                case_reset_read;
            else if (case_name == "reset_program")
                case_reset_program;
            else if (case_name == "reset_erase")
                case_reset_erase;
            else if (case_name == "miso0")
                case_miso0;
            else if (case_name == "miso1")
                case_miso1;
            else if (case_name == "capacity")
                case_capacity;
            else if (case_name == "transfers")
                case_transfers;
            else
                `CHECK(0, ("unknown case %0s", case_name))
        end
    endtask
