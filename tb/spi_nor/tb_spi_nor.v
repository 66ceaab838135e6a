// Self-test of the serial NOR model: correct traffic passes and every protocol fault is flagged.
`timescale 1ns / 1ps
`default_nettype none

module tb_spi_nor;

    reg  cs_n = 1'b1;
    reg  sck = 1'b0;
    reg  mosi = 1'b0;
    wire miso;

    pullup (miso);

    spi_nor #(
        .CAPACITY_LOG2(24),
        .PROGRAM_NS(2000.0),
        .SECTOR_NS(5000.0),
        .BLOCK_NS(9000.0)
    ) flash (
        .cs_n(cs_n),
        .sck(sck),
        .mosi(mosi),
        .miso(miso)
    );

    real      half_ns = 16.0;
    real      gap_ns = 64.0;
    integer   failures = 0;
    integer   flagged = 0;
    integer   errors_before;
    integer   count;
    integer   index;
    reg [7:0] value;
    reg [7:0] data [0:259];

    task fail;
        input [8 * 100 - 1:0] text;
        begin
            failures = failures + 1;
            $display("ERROR tb_spi_nor at %0.3f ns: %0s", $realtime, text);
        end
    endtask

    // SPI MASTER
    // MOSI changes when SCK falls and MISO is taken when SCK rises.
    task select;
        begin
            cs_n = 1'b0;
        end
    endtask

    task deselect;
        begin
            cs_n = 1'b1;
            #(gap_ns);
        end
    endtask

    task exchange;
        input  [7:0] transmit;
        output [7:0] receive;
        integer position;
        begin
            for (position = 7; position >= 0; position = position - 1) begin
                mosi = transmit[position];
                #(half_ns);
                sck = 1'b1;
                receive[position] = miso;
                #(half_ns);
                sck = 1'b0;
            end
        end
    endtask

    task send;
        input [7:0] transmit;
        begin
            exchange(transmit, value);
        end
    endtask

    task send_address;
        input [23:0] location;
        begin
            send(location[23:16]);
            send(location[15:8]);
            send(location[7:0]);
        end
    endtask

    task command;
        input [7:0] code;
        begin
            select;
            send(code);
            deselect;
        end
    endtask

    task read_status;
        output [7:0] status;
        begin
            select;
            send(8'h05);
            exchange(8'h00, status);
            deselect;
        end
    endtask

    task wait_ready;
        reg [7:0] status;
        begin
            status = 8'h01;
            while (status[0])
                read_status(status);
        end
    endtask

    task page_program;
        input [23:0]  location;
        input integer size;
        begin
            select;
            send(8'h02);
            send_address(location);
            for (index = 0; index < size; index = index + 1)
                send(data[index]);
            deselect;
        end
    endtask

    task read;
        input [23:0]  location;
        input integer size;
        begin
            select;
            send(8'h03);
            send_address(location);
            for (index = 0; index < size; index = index + 1)
                exchange(8'h00, data[index]);
            deselect;
        end
    endtask

    task erase;
        input [7:0]  code;
        input [23:0] location;
        begin
            select;
            send(code);
            send_address(location);
            deselect;
        end
    endtask

    task expect_byte;
        input [23:0] location;
        input [7:0]  expected;
        begin
            if (flash.peek(location) !== expected) begin
                $display("ERROR tb_spi_nor: byte 0x%06x is 0x%02x, expected 0x%02x", location,
                         flash.peek(location), expected);
                failures = failures + 1;
            end
        end
    endtask

    // A fault must add exactly its own errors to the model's count.
    task expect_errors;
        input [8 * 60 - 1:0] name;
        input integer        expected;
        begin
            if (flash.errors - errors_before == expected && expected > 0) begin
                flagged = flagged + 1;
                $display("flagged: %0s", name);
            end
            else if (flash.errors - errors_before != expected)
                fail({"wrong number of errors: ", name});
            errors_before = flash.errors;
        end
    endtask

    // One byte whose bit at skewed is sampled with MOSI set lead_ns errors_before
    // SCK rises and changed again hold_ns after it.
    task skewed_byte;
        input [7:0]   transmit;
        input integer skewed;
        input real    lead_ns;
        input real    hold_ns;
        integer position;
        begin
            for (position = 7; position >= 0; position = position - 1) begin
                if (position == skewed) begin
                    mosi = ~transmit[position];
                    #(half_ns - lead_ns);
                    mosi = transmit[position];
                    #(lead_ns);
                    sck = 1'b1;
                    #(hold_ns);
                    mosi = ~mosi;
                    #(half_ns - hold_ns);
                end else begin
                    mosi = transmit[position];
                    #(half_ns);
                    sck = 1'b1;
                    #(half_ns);
                end
                sck = 1'b0;
            end
        end
    endtask

    initial begin
        #100;

        // CORRECT TRAFFIC
        select;
        send(8'h9F);
        for (index = 0; index < 3; index = index + 1)
            exchange(8'h00, data[index]);
        deselect;
        if ({data[0], data[1], data[2]} !== 24'hA54018)
            fail("identification");

        read_status(value);
        if (value !== 8'h00)
            fail("status after power-up");
        command(8'h06);
        read_status(value);
        if (value !== 8'h02)
            fail("write enable latch not set");

        for (index = 0; index < 4; index = index + 1)
            data[index] = 8'hF0 | index;
        page_program(24'h000010, 4);
        read_status(value);
        if (value !== 8'h03)
            fail("write in progress not set by a program");
        wait_ready;
        if (flash.busy_end - flash.busy_start != 2000.0)
            fail("program time");
        read_status(value);
        if (value !== 8'h00)
            fail("write enable latch not cleared after a program");
        for (index = 0; index < 4; index = index + 1)
            expect_byte(24'h000010 + index, 8'hF0 | index);
        expect_byte(24'h00000F, 8'hFF);
        expect_byte(24'h000014, 8'hFF);

        // A second program only clears bits.
        command(8'h06);
        data[0] = 8'h3C;
        page_program(24'h000011, 1);
        wait_ready;
        expect_byte(24'h000011, 8'h30);

        // A program wraps within its page.
        command(8'h06);
        for (index = 0; index < 4; index = index + 1)
            data[index] = 8'h10 + index;
        page_program(24'h0001FE, 4);
        wait_ready;
        expect_byte(24'h0001FE, 8'h10);
        expect_byte(24'h0001FF, 8'h11);
        expect_byte(24'h000100, 8'h12);
        expect_byte(24'h000101, 8'h13);
        expect_byte(24'h000200, 8'hFF);

        read(24'h0001FE, 4);
        if ({data[0], data[1], data[2], data[3]} !== 32'h1011FFFF)
            fail("read across a page");

        // A read wraps at the end of the part.
        flash.poke(24'hFFFFFF, 8'h5A);
        read(24'hFFFFFF, 2);
        if ({data[0], data[1]} !== 16'h5AFF)
            fail("read across the end of the part");

        // Erases clear the whole sector or block that holds the address.
        flash.poke(24'h012000, 8'h00);
        flash.poke(24'h012FFF, 8'h00);
        flash.poke(24'h013000, 8'h00);
        command(8'h06);
        erase(8'h20, 24'h012345);
        wait_ready;
        if (flash.erase_first != 32'h012000 || flash.erase_size != 4096)
            fail("sector erase range");
        expect_byte(24'h012000, 8'hFF);
        expect_byte(24'h012FFF, 8'hFF);
        expect_byte(24'h013000, 8'h00);
        command(8'h06);
        erase(8'hD8, 24'h01FFFF);
        wait_ready;
        expect_byte(24'h013000, 8'hFF);
        expect_byte(24'h000010, 8'hF0);

        // Settings: identification, stuck status, stuck MISO.
        flash.id_capacity = 8'h17;
        select;
        send(8'h9F);
        for (index = 0; index < 3; index = index + 1)
            exchange(8'h00, data[index]);
        deselect;
        if (data[2] !== 8'h17)
            fail("capacity setting");
        flash.id_capacity = 8'h18;
        flash.status_stuck = 1'b1;
        read_status(value);
        if (value !== 8'h01)
            fail("stuck status");
        flash.status_stuck = 1'b0;
        flash.miso_stuck = 2'd1;
        read_status(value);
        if (value !== 8'h00 || miso !== 1'b0)
            fail("MISO stuck at 0");
        flash.miso_stuck = 2'd2;
        select;
        send(8'h9F);
        exchange(8'h00, value);
        deselect;
        if (value !== 8'hFF || miso !== 1'b1)
            fail("MISO stuck at 1");
        flash.miso_stuck = 2'd0;

        // A read-back over MISO meets a setting of the output time.
        flash.tco_ns = 15.0;
        read(24'h000010, 1);
        if (data[0] !== 8'hF0)
            fail("read with 15 ns to output valid");
        flash.tco_ns = 17.0;
        read(24'h000010, 1);
        if (data[0] !== 8'hxx)
            fail("read past the output time not undefined");
        flash.tco_ns = 8.0;

        if (flash.errors != 0)
            fail("correct traffic flagged");
        $display("correct traffic: %0d transfers, %0d errors, %0d notes", flash.transfers,
                 flash.errors, flash.notes);
        errors_before = flash.errors;

        // PROTOCOL FAULTS
        data[0] = 8'h00;
        page_program(24'h000020, 1);
        expect_errors("program without write enable", 1);
        expect_byte(24'h000020, 8'hFF);
        erase(8'h20, 24'h000000);
        expect_errors("sector erase without write enable", 1);
        erase(8'hD8, 24'h000000);
        expect_errors("block erase without write enable", 1);
        expect_byte(24'h000010, 8'hF0);

        command(8'h06);
        erase(8'h20, 24'h000000);
        expect_errors("sector erase", 0);
        read(24'h000010, 1);
        expect_errors("read while write in progress", 1);
        command(8'h06);
        expect_errors("write enable while write in progress", 1);
        read_status(value);
        expect_errors("status while write in progress", 0);
        wait_ready;

        command(8'hAB);
        expect_errors("unknown command", 1);

        sck = 1'b1;
        #20;
        sck = 1'b0;
        #80;
        expect_errors("SCK pulse while chip select high", 2);

        select;
        send(8'h05);
        cs_n = 1'b1;
        #40;
        command(8'h05);
        expect_errors("chip select high for 40 ns", 1);

        cs_n = 1'b0;
        mosi = 1'b0;
        #3;
        sck = 1'b1;
        #16;
        sck = 1'b0;
        for (index = 6; index >= 0; index = index - 1) begin
            mosi = (index == 2 || index == 0);
            #16;
            sck = 1'b1;
            #16;
            sck = 1'b0;
        end
        deselect;
        expect_errors("SCK rise 3 ns after chip select fell", 1);

        select;
        skewed_byte(8'h9F, 7, 1.0, 16.0);
        deselect;
        expect_errors("MOSI setup of 1 ns", 1);

        select;
        skewed_byte(8'h05, 0, 16.0, 1.0);
        deselect;
        expect_errors("MOSI hold of 1 ns", 1);

        select;
        send(8'h05);
        for (index = 7; index >= 1; index = index - 1) begin
            mosi = 1'b0;
            #16;
            sck = 1'b1;
            #16;
            sck = 1'b0;
        end
        #16;
        sck = 1'b1;
        #2;
        cs_n = 1'b1;
        #14;
        sck = 1'b0;
        #100;
        expect_errors("chip select hold of 2 ns", 1);

        sck = 1'b1;
        #20;
        cs_n = 1'b0;
        #20;
        sck = 1'b0;
        #16;
        cs_n = 1'b1;
        #100;
        expect_errors("chip select falling with SCK high", 2);

        // Cuts inside a byte: an error unless allowed, and never executed.
        command(8'h06);
        select;
        send(8'h02);
        send_address(24'h000030);
        send(8'h00);
        send(8'h0F);
        mosi = 1'b0;
        #16;
        sck = 1'b1;
        #16;
        sck = 1'b0;
        #16;
        deselect;
        expect_errors("program cut inside a byte", 1);
        wait_ready;
        expect_byte(24'h000030, 8'hFF);
        expect_byte(24'h000031, 8'hFF);

        flash.cut_allowed = 1'b1;
        count = flash.notes;
        command(8'h06);
        select;
        send(8'h20);
        send(8'h00);
        mosi = 1'b0;
        #16;
        sck = 1'b1;
        #16;
        sck = 1'b0;
        #16;
        deselect;
        expect_errors("erase cut with cuts allowed", 0);
        if (flash.notes <= count || flash.erases != 3)
            fail("allowed cut not noted or erase executed");
        flash.cut_allowed = 1'b0;

        // Whole bytes but the wrong count: not executed and not an error.
        select;
        send(8'h02);
        send_address(24'h000040);
        deselect;
        flash.poke(24'h001000, 8'h00);
        select;
        send(8'h20);
        send_address(24'h001000);
        send(8'h00);
        deselect;
        read_status(value);
        expect_errors("program without data, erase of five bytes", 0);
        if (value !== 8'h02 || flash.erases != 3 || flash.programs != 3)
            fail("program without data or erase of five bytes executed");
        expect_byte(24'h001000, 8'h00);

        if (failures == 0)
            $display("PASS spi_nor self-test (%0d faults flagged with %0d errors, %0d transfers)",
                     flagged, flash.errors, flash.transfers);
        else
            $display("FAIL spi_nor self-test: %0d failures", failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL spi_nor self-test: time-out");
        $finish;
    end

endmodule

`default_nettype wire
