// Minimal SPI NOR stand-in for the flash port's development bench.
`timescale 1ns / 1ps

module flash_standin #(
    parameter [23:0] IDENTITY = 24'hEF4018,
    parameter        PROGRAM_POLLS = 3,
    parameter        ERASE_POLLS = 5
) (
    input  wire cs_n,
    input  wire sck,
    input  wire mosi,
    output reg  miso
);

    // The memory covers 64 KB and wraps above it.
    reg [7:0]  memory [0:65535];
    reg [7:0]  received [0:299];
    reg [7:0]  incoming;
    reg [7:0]  response;
    reg [23:0] target;
    reg        enabled;
    reg        stuck_busy;
    reg        poll_pending;
    reg        cut_allowed;
    integer    bits, busy_polls, errors, transfers, index, low_first;
    realtime   cs_rise, cs_fall, last_mosi, last_rise, last_fall, last_poll;
    realtime   least_gap, least_setup, least_hold;

    initial begin
        miso = 1'b1;
        enabled = 1'b0;
        stuck_busy = 1'b0;
        poll_pending = 1'b0;
        cut_allowed = 1'b0;
        bits = 0;
        busy_polls = 0;
        errors = 0;
        transfers = 0;
        cs_rise = -1000.0;
        last_mosi = 0.0;
        last_rise = 0.0;
        last_fall = 0.0;
        last_poll = 0.0;
        least_gap = 1.0e9;
        least_setup = 1.0e9;
        least_hold = 1.0e9;
        for (index = 0; index < 65536; index = index + 1)
            memory[index] = 8'hFF;
    end

    task fail(input [8*64-1:0] text);
        begin
            $display("FAIL standin at %0.0f ns: %0s", $realtime, text);
            errors = errors + 1;
        end
    endtask

    function [7:0] byte_out(input integer position);
        integer number;
        begin
            number = position / 8;
            byte_out = 8'hFF;
            if (number >= 1) begin
                case (received[0])
                    8'h9F: byte_out = number <= 3 ? IDENTITY[8 * (3 - number) +: 8] : 8'hFF;
                    8'h05: byte_out = {6'd0, enabled, stuck_busy || busy_polls != 0};
                    8'h03: if (number >= 4)
                               byte_out = memory[target[15:0] + number - 4];
                    default: byte_out = 8'hFF;
                endcase
            end
        end
    endfunction

    // BIT TIMING
    always @(negedge cs_n) begin
        cs_fall = $realtime;
        if (cs_fall - cs_rise < 64.0)
            fail("chip select high for less than 8 cycles");
        if (cs_fall - cs_rise < least_gap)
            least_gap = cs_fall - cs_rise;
        bits = 0;
        low_first = 1;
        if (sck !== 1'b0)
            fail("SCK not low as chip select falls");
    end

    always @(mosi) begin
        last_mosi = $realtime;
        if (!cs_n && bits > 0 && $realtime - last_rise < 3.0)
            fail("MOSI held less than 3 ns after the rising SCK");
        if (!cs_n && bits > 0 && $realtime - last_rise < least_hold)
            least_hold = $realtime - last_rise;
    end

    always @(posedge sck) if (!cs_n) begin
        if ($realtime - last_mosi < 2.0)
            fail("MOSI set up less than 2 ns before the rising SCK");
        if ($realtime - last_mosi < least_setup)
            least_setup = $realtime - last_mosi;
        if (!low_first && $realtime - last_fall != 16.0)
            fail("SCK low for other than 16 ns");
        if (low_first && $realtime - cs_fall < 5.0)
            fail("chip select set up less than 5 ns before SCK");
        low_first = 0;
        last_rise = $realtime;
        incoming = {incoming[6:0], mosi};
        bits = bits + 1;
        if (bits % 8 == 0 && bits / 8 <= 300)
            received[bits / 8 - 1] = incoming;
        if (bits == 32)
            target = {received[1], received[2], received[3]};
    end

    always @(negedge sck) if (!cs_n) begin
        if ($realtime - last_rise != 16.0)
            fail("SCK high for other than 16 ns");
        last_fall = $realtime;
        response = byte_out(bits);
        miso <= #7 response[7 - bits % 8];
    end

    // COMMANDS
    always @(posedge cs_n) begin
        cs_rise = $realtime;
        miso <= 1'b1;
        if (bits > 0 && cs_rise - last_rise < 5.0)
            fail("chip select held less than 5 ns after SCK");
        transfers = transfers + 1;
        if (bits % 8 != 0 && cut_allowed)
            $display("spi %0.0f ns: %02h cut after %0d bits", cs_fall, received[0], bits);
        else if (bits % 8 != 0)
            fail("chip select rose inside a byte");
        else if (bits == 0)
            fail("empty transfer");
        else begin
            if (received[0] != 8'h05)
                poll_pending = 1'b0;
            case (received[0])
                8'h06: begin
                    $display("spi %0.0f ns: 06 write enable", cs_fall);
                    enabled = 1'b1;
                end
                8'h05: begin
                    response = byte_out(8);
                    if (poll_pending && cs_fall - last_poll != 576.0)
                        fail("polls not 72 cycles apart");
                    $display("spi %0.0f ns: 05 status %02h", cs_fall, response);
                    poll_pending = response[0];
                    last_poll = cs_fall;
                    if (busy_polls != 0)
                        busy_polls = busy_polls - 1;
                end
                8'h9F: $display("spi %0.0f ns: 9F identification", cs_fall);
                8'h03: $display("spi %0.0f ns: 03 read %06h, %0d bytes", cs_fall, target, bits / 8 - 4);
                8'h02: begin
                    $display("spi %0.0f ns: 02 program %06h, %0d bytes", cs_fall, target, bits / 8 - 4);
                    if (!enabled)
                        fail("program without write enable");
                    for (index = 4; index < bits / 8; index = index + 1)
                        memory[{target[15:8], target[7:0] + index[7:0] - 8'd4}] =
                            memory[{target[15:8], target[7:0] + index[7:0] - 8'd4}] & received[index];
                    enabled = 1'b0;
                    busy_polls = PROGRAM_POLLS;
                end
                8'h20, 8'hD8: begin
                    $display("spi %0.0f ns: %02h erase %06h", cs_fall, received[0], target);
                    if (!enabled)
                        fail("erase without write enable");
                    if (received[0] == 8'h20 && target[11:0] != 12'd0)
                        fail("sector erase address not on a 4 KB boundary");
                    if (received[0] == 8'hD8 && target[15:0] != 16'd0)
                        fail("block erase address not on a 64 KB boundary");
                    for (index = 0; index < (received[0] == 8'h20 ? 4096 : 65536); index = index + 1)
                        memory[(target[15:0] & (received[0] == 8'h20 ? 16'hF000 : 16'h0000)) + index] = 8'hFF;
                    enabled = 1'b0;
                    busy_polls = ERASE_POLLS;
                end
                default: fail("unknown command");
            endcase
        end
    end

endmodule
