// Development bench of the flash port: host commands against a stand-in flash.
`timescale 1ns / 1ps

module tb_flash_dev;

    localparam TICK_LOG2 = 6;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg         rst = 1'b1;
    reg         bus_valid = 1'b0, bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;
    wire        flash_cs_n, flash_mosi, flash_miso;

    flash_port #(.CAPACITY_LOG2(24), .TICK_LOG2(TICK_LOG2)) dut (
        .clk(clk), .rst(rst),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    // The stand-in sees SCK at the MCLK ball of the primitive's model.
    wire mclk = dut.clock_out.mclk;

    flash_standin standin (.cs_n(flash_cs_n), .sck(mclk), .mosi(flash_mosi), .miso(flash_miso));

    // HOST
    integer errors = 0;
    reg [31:0] value;
    reg [1:0]  answer;
    integer    word, timer_start, waited;
    integer    latency, quiet, held;

    task fail(input [8*72-1:0] text);
        begin
            $display("FAIL at %0.0f ns: %0s", $realtime, text);
            errors = errors + 1;
        end
    endtask

    task access(input write, input [19:0] address, input [31:0] data);
        integer cycles;
        begin
            @(posedge clk);
            bus_valid <= 1'b1;
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            @(posedge clk);
            bus_valid <= 1'b0;
            cycles = 0;
            while (!bus_ready) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 10) begin
                    fail("no answer");
                    disable access;
                end
            end
            latency = cycles;
            value = bus_rdata;
            answer = bus_status;
        end
    endtask

    task expect_read(input [19:0] address, input [31:0] mask, input [31:0] want);
        begin
            access(1'b0, address, 32'd0);
            if (answer != 2'd0 || (value & mask) != want) begin
                $display("  read %05h gave %08h status %0d, want %08h under %08h",
                         address, value, answer, want, mask);
                fail("register value");
            end
        end
    endtask

    // command OP COUNT: write the command and wait until busy clears
    task command(input [2:0] operation, input integer count);
        integer cycles;
        begin
            access(1'b1, 20'h00101, {16'd0, count[7:0] - 8'd1, 5'd0, operation});
            cycles = 0;
            value = 32'd1;
            while (value[0]) begin
                access(1'b0, 20'h00102, 32'd0);
                cycles = cycles + 1;
                if (cycles > 100000) begin
                    fail("command never ends");
                    disable command;
                end
            end
        end
    endtask

    // status bits 10:0 after the last command
    task expect_status(input [10:0] want);
        begin
            expect_read(20'h00102, 32'h000007FF, {21'd0, want});
        end
    endtask

    localparam [10:0] DONE = 11'h002, STUCK = 11'h004, IDENTIFIED = 11'h008;

    function [10:0] with_cause(input [10:0] flags, input [3:0] code);
        with_cause = flags | {3'd0, code, 4'd0};
    endfunction

    initial begin
        #100;
        @(posedge clk);
        rst <= 1'b0;

        // RECOVERY AFTER RESET
        expect_read(20'h00102, 32'h00000401, 32'h00000401);
        waited = 0;
        value = 32'd1;
        while (value[0]) begin
            access(1'b0, 20'h00102, 32'd0);
            waited = waited + 1;
        end
        expect_read(20'h00102, 32'hFFFF07FF, 32'd0);
        $display("recovery ended after %0d status reads", waited);

        // REFUSED BEFORE IDENTIFICATION
        access(1'b1, 20'h00100, 32'h00001000);
        command(3'd4, 256);
        expect_status(with_cause(DONE, 4'd3));
        if (standin.transfers != 1)
            fail("a refused program reached the flash");

        // IDENTIFICATION
        command(3'd1, 1);
        expect_status(DONE | IDENTIFIED);
        expect_read(20'h00103, 32'h00FFFFFF, 32'h00EF4018);

        // PROGRAM A PAGE
        for (word = 0; word < 64; word = word + 1)
            access(1'b1, 20'h00180 + word, {word[7:0] * 8'd4, word[7:0] * 8'd4 + 8'd1,
                                            word[7:0] * 8'd4 + 8'd2, word[7:0] * 8'd4 + 8'd3} ^ 32'h5A5A5A5A);
        access(1'b1, 20'h00100, 32'h00001000);
        command(3'd4, 256);
        expect_status(DONE | IDENTIFIED);
        for (word = 0; word < 256; word = word + 1)
            if (standin.memory[16'h1000 + word] != (word[7:0] ^ 8'h5A))
                fail("programmed byte");

        // READ IT BACK
        for (word = 0; word < 64; word = word + 1)
            access(1'b1, 20'h00180 + word, 32'd0);
        command(3'd3, 256);
        expect_status(DONE | IDENTIFIED);
        for (word = 0; word < 64; word = word + 1)
            expect_read(20'h00180 + word, 32'hFFFFFFFF,
                        {word[7:0] * 8'd4, word[7:0] * 8'd4 + 8'd1,
                         word[7:0] * 8'd4 + 8'd2, word[7:0] * 8'd4 + 8'd3} ^ 32'h5A5A5A5A);

        // SHORT READ KEEPS THE REST OF THE BUFFER
        access(1'b1, 20'h00180, 32'h11111111);
        access(1'b1, 20'h00181, 32'h22222222);
        access(1'b1, 20'h00100, 32'h00001004);
        command(3'd3, 5);
        expect_read(20'h00180, 32'hFFFFFFFF, 32'h5E5F5C5D);
        quiet = latency;
        expect_read(20'h00181, 32'hFFFFFFFF, 32'h52222222);

        // SECTOR AND BLOCK ERASE
        access(1'b1, 20'h00100, 32'h00001234);
        command(3'd5, 1);
        expect_status(DONE | IDENTIFIED);
        if (standin.memory[16'h1000] != 8'hFF)
            fail("sector not erased");
        access(1'b1, 20'h00100, 32'h0012ABCD);
        command(3'd6, 1);
        expect_status(DONE | IDENTIFIED);

        // REFUSALS
        word = standin.transfers;
        access(1'b1, 20'h00100, 32'h00400000);
        command(3'd4, 1);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd4));
        command(3'd6, 1);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd4));
        access(1'b1, 20'h00100, 32'h000010F0);
        command(3'd4, 17);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd5));
        access(1'b1, 20'h00100, 32'h00FFFFF0);
        command(3'd3, 17);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd6));
        command(3'd0, 1);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd1));
        command(3'd7, 1);
        expect_status(with_cause(DONE | IDENTIFIED, 4'd1));
        if (standin.transfers != word)
            fail("a refused command reached the flash");
        access(1'b1, 20'h00100, 32'h00FFFFF0);
        command(3'd3, 16);
        expect_status(DONE | IDENTIFIED);

        // WRITES WHILE BUSY
        access(1'b1, 20'h00100, 32'h00002000);
        access(1'b1, 20'h00101, {16'd0, 8'd255, 5'd0, 3'd4});
        access(1'b1, 20'h00101, {16'd0, 8'd0, 5'd0, 3'd1});
        access(1'b1, 20'h00100, 32'h00003000);
        access(1'b1, 20'h00185, 32'hDEADBEEF);
        expect_read(20'h00102, 32'h00000301, 32'h00000301);
        expect_read(20'h00100, 32'hFFFFFFFF, 32'h00002000);
        expect_read(20'h00101, 32'hFFFFFFFF, {16'd0, 8'd255, 5'd0, 3'd4});

        // buffer reads while the program reads the buffer
        held = 0;
        for (timer_start = 0; timer_start < 8; timer_start = timer_start + 1)
            for (word = 0; word < 64; word = word + 1) begin
                expect_read(20'h00180 + word, 32'hFFFFFFFF, word < 4 ? 32'hFFFFFFFF :
                            {word[7:0] * 8'd4, word[7:0] * 8'd4 + 8'd1,
                             word[7:0] * 8'd4 + 8'd2, word[7:0] * 8'd4 + 8'd3} ^ 32'h5A5A5A5A);
                if (latency > quiet)
                    held = held + 1;
                repeat (timer_start)
                    @(posedge clk);
            end
        $display("%0d of 512 buffer reads during a program waited a cycle", held);
        if (held == 0)
            fail("no buffer read met the bit engine's cycle");
        value = 32'd1;
        while (value[0])
            access(1'b0, 20'h00102, 32'd0);
        word = 5;
        expect_read(20'h00185, 32'hFFFFFFFF, {word[7:0] * 8'd4, word[7:0] * 8'd4 + 8'd1,
                                             word[7:0] * 8'd4 + 8'd2, word[7:0] * 8'd4 + 8'd3} ^ 32'h5A5A5A5A);
        command(3'd1, 1);
        expect_status(DONE | IDENTIFIED);

        // UNMAPPED ADDRESSES
        access(1'b0, 20'h00104, 32'd0);
        if (answer != 2'd2)
            fail("0x000104 answered");
        access(1'b1, 20'h001C0, 32'd0);
        if (answer != 2'd2)
            fail("0x0001C0 answered");

        // TIMEOUT, STUCK AND THE STATUS COMMAND
        standin.stuck_busy = 1'b1;
        access(1'b1, 20'h00100, 32'h00002100);
        timer_start = standin.transfers;
        command(3'd4, 1);
        expect_status(with_cause(DONE | IDENTIFIED | STUCK, 4'd7));
        $display("program timeout after %0d polls", standin.transfers - timer_start - 2);
        command(3'd5, 1);
        expect_status(with_cause(DONE | IDENTIFIED | STUCK, 4'd2));
        standin.poll_pending = 1'b0;
        command(3'd2, 1);
        expect_status(DONE | IDENTIFIED | STUCK);
        expect_read(20'h00103, 32'hFF000000, 32'h01000000);
        standin.stuck_busy = 1'b0;
        standin.poll_pending = 1'b0;
        command(3'd2, 1);
        expect_status(DONE | IDENTIFIED);
        expect_read(20'h00102, 32'hFFFF0000, 32'h00140000);

        // RESET DURING A PROGRAM
        access(1'b1, 20'h00100, 32'h00002200);
        access(1'b1, 20'h00101, {16'd0, 8'd255, 5'd0, 3'd4});
        standin.cut_allowed = 1'b1;
        wait (standin.bits == 100);
        @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1;
        if (flash_cs_n !== 1'b1 || dut.sck_pin !== 1'b0)
            fail("chip select not high or SCK not low at the second reset edge");
        repeat (20) @(posedge clk);
        rst <= 1'b0;
        access(1'b1, 20'h00101, {16'd0, 8'd0, 5'd0, 3'd1});
        expect_read(20'h00102, 32'hFFFF07FF, 32'h00000501);
        value = 32'd1;
        while (value[0])
            access(1'b0, 20'h00102, 32'd0);
        expect_read(20'h00102, 32'hFFFF07FF, 32'h00000100);
        command(3'd4, 1);
        expect_status(with_cause(DONE, 4'd3));

        $display("at the MCLK ball: chip select high %0.0f ns, MOSI setup %0.0f ns, hold %0.0f ns at least",
                 standin.least_gap, standin.least_setup, standin.least_hold);
        if (standin.errors != 0)
            errors = errors + standin.errors;
        if (errors == 0)
            $display("PASS tb_flash_dev: %0d flash transfers", standin.transfers);
        else
            $display("FAIL tb_flash_dev: %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL tb_flash_dev: time limit");
        $finish;
    end

endmodule
