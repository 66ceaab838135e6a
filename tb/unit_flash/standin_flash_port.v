// Stand-in for the flash port, written from the specification so that the unit bench can be tried on it.
`timescale 1ns / 1ps
`default_nettype none

module flash_port #(
    parameter integer CAPACITY_LOG2 = 24,
    parameter integer TICK_LOG2 = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ready = 1'b0,
    output reg  [31:0] bus_rdata = 32'd0,
    output reg  [1:0]  bus_status = 2'd0,
    output reg         flash_cs_n = 1'b1,
    output reg         flash_mosi = 1'b0,
    input  wire        flash_miso
);

    localparam [12:0] PROGRAM_TICKS = 13'd12;
    localparam [12:0] SECTOR_TICKS = 13'd1526;
    localparam [12:0] BLOCK_TICKS = 13'd7630;
    localparam [24:0] CAPACITY = 25'd1 << CAPACITY_LOG2;

    localparam [3:0] IDLE = 4'd0, WRITE_ENABLE = 4'd1, MAIN = 4'd2, POLL = 4'd3, RECOVER = 4'd4;

    reg sck = 1'b0;

    USRMCLK clock_pin (
        .USRMCLKI(sck),
        .USRMCLKTS(1'b0)
    );

    // REGISTERS
    reg [23:0] address = 24'd0;
    reg [31:0] command = 32'd0;
    reg        busy = 1'b1;
    reg        done = 1'b0;
    reg        stuck = 1'b0;
    reg        identified = 1'b0;
    reg [3:0]  cause = 4'd0;
    reg        ignored_command = 1'b0;
    reg        ignored_buffer = 1'b0;
    reg        recovering = 1'b1;
    reg [15:0] count = 16'd0;
    reg [23:0] identity = 24'd0;
    reg [7:0]  flash_status = 8'd0;
    reg [7:0]  buffer [0:255];

    // SEQUENCER
    reg [3:0]  state = RECOVER;
    reg [2:0]  operation = 3'd0;
    reg [8:0]  size = 9'd0;
    reg [23:0] target = 24'd0;
    reg [3:0]  gap = 4'd8;

    // TRANSFER
    reg        active = 1'b0;
    reg        ending = 1'b0;
    reg [7:0]  opcode = 8'd0;
    reg [8:0]  length = 9'd0;                   // bytes
    reg [11:0] bit_index = 12'd0;
    reg [1:0]  phase = 2'd0;
    reg [7:0]  received = 8'd0;

    // TIMER
    reg [TICK_LOG2 - 1:0] prescaler = 0;
    reg [12:0] ticks = 13'd0;
    reg [12:0] limit = BLOCK_TICKS;
    reg        expired = 1'b0;

    wire [8:0]  word_byte = {bus_addr[5:0], 2'b00};
    wire [2:0]  new_operation = bus_wdata[2:0];
    wire [8:0]  new_size = {1'b0, bus_wdata[15:8]} + 9'd1;
    wire [11:0] last_bit = {length, 3'b000} - 12'd1;
    reg  [7:0]  current_byte;

    function [3:0] refusal;
        input [2:0]  code;
        input [8:0]  bytes;
        input [23:0] location;
        begin
            refusal = 4'd0;
            if (code == 3'd0 || code == 3'd7)
                refusal = 4'd1;
            else if (code >= 3'd4) begin
                if (stuck)
                    refusal = 4'd2;
                else if (!identified)
                    refusal = 4'd3;
                else if (location >= 24'h400000)
                    refusal = 4'd4;
                else if (code == 3'd4 && {1'b0, location[7:0]} + bytes > 9'd256)
                    refusal = 4'd5;
            end else if (code == 3'd3 && {1'b0, location} + bytes > CAPACITY)
                refusal = 4'd6;
        end
    endfunction

    function [7:0] transmit;
        input [8:0] position;
        begin
            case (position)
                9'd0: transmit = opcode;
                9'd1: transmit = target[23:16];
                9'd2: transmit = target[15:8];
                9'd3: transmit = target[7:0];
                default: transmit = (opcode == 8'h02) ? buffer[position - 9'd4] : 8'h00;
            endcase
        end
    endfunction

    // A transfer starts with its first bit at once, and only after the
    // chip select gap.
    task begin_transfer;
        input [7:0] code;
        input [8:0] bytes;
        begin
            if (gap == 4'd0) begin
                opcode <= code;
                length <= bytes;
                active <= 1'b1;
                bit_index <= 12'd0;
                phase <= 2'd1;
                flash_cs_n <= 1'b0;
                sck <= 1'b0;
                flash_mosi <= code[7];
            end
        end
    endtask

    task finish_command;
        input [3:0] outcome;
        begin
            cause <= outcome;
            done <= 1'b1;
            busy <= 1'b0;
            count <= count + 16'd1;
            state <= IDLE;
        end
    endtask

    always @(posedge clk) begin
        bus_ready <= 1'b0;
        if (rst) begin
            flash_cs_n <= 1'b1;
            sck <= 1'b0;
            active <= 1'b0;
            ending <= 1'b0;
            address <= 24'd0;
            busy <= 1'b1;
            done <= 1'b0;
            stuck <= 1'b0;
            identified <= 1'b0;
            cause <= 4'd0;
            ignored_command <= 1'b0;
            ignored_buffer <= 1'b0;
            recovering <= 1'b1;
            count <= 16'd0;
            identity <= 24'd0;
            flash_status <= 8'd0;
            state <= RECOVER;
            opcode <= 8'h00;
            gap <= 4'd8;
            prescaler <= 0;
            ticks <= 13'd0;
            limit <= BLOCK_TICKS;
        end else begin
            // BUS
            if (bus_valid) begin
                bus_ready <= 1'b1;
                bus_status <= 2'd0;
                bus_rdata <= 32'd0;
                if (bus_addr >= 20'h00180 && bus_addr <= 20'h001BF) begin
                    if (bus_write && busy)
                        ignored_buffer <= 1'b1;
                    else if (bus_write) begin
                        buffer[word_byte] <= bus_wdata[31:24];
                        buffer[word_byte + 9'd1] <= bus_wdata[23:16];
                        buffer[word_byte + 9'd2] <= bus_wdata[15:8];
                        buffer[word_byte + 9'd3] <= bus_wdata[7:0];
                    end
                    bus_rdata <= {buffer[word_byte], buffer[word_byte + 9'd1],
                                  buffer[word_byte + 9'd2], buffer[word_byte + 9'd3]};
                end else begin
                    case (bus_addr)
                        20'h00100: begin
                            bus_rdata <= {8'd0, address};
                            if (bus_write && busy)
                                ignored_command <= 1'b1;
                            else if (bus_write)
                                address <= bus_wdata[23:0];
                        end
                        20'h00101: begin
                            bus_rdata <= command;
                            if (bus_write && busy) begin
                                ignored_command <= 1'b1;
                            end else if (bus_write) begin
                                command <= bus_wdata;
                                operation <= new_operation;
                                size <= new_size;
                                done <= 1'b0;
                                cause <= 4'd0;
                                ignored_command <= 1'b0;
                                ignored_buffer <= 1'b0;
                                busy <= 1'b1;
                                if (refusal(new_operation, new_size, address) != 4'd0) begin
                                    finish_command(refusal(new_operation, new_size, address));
                                    busy <= 1'b0;
                                end else begin
                                    state <= (new_operation >= 3'd4) ? WRITE_ENABLE : MAIN;
                                    case (new_operation)
                                        3'd5: target <= {address[23:12], 12'd0};
                                        3'd6: target <= {address[23:16], 16'd0};
                                        default: target <= address;
                                    endcase
                                end
                            end
                        end
                        20'h00102: bus_rdata <= {count, 5'd0, recovering, ignored_buffer,
                                                 ignored_command, cause, identified, stuck, done,
                                                 busy};
                        20'h00103: bus_rdata <= {flash_status, identity};
                        default: bus_status <= 2'd2;
                    endcase
                end
            end

            // TIMER
            prescaler <= prescaler + 1'b1;
            if (&prescaler && ticks != 13'h1FFF)
                ticks <= ticks + 13'd1;

            // TRANSFER
            // Bit phases: SCK falls with the new MOSI bit, rises two cycles
            // later, and MISO is taken in the fourth cycle.
            if (gap != 4'd0)
                gap <= gap - 4'd1;
            if (active) begin
                phase <= phase + 2'd1;
                case (phase)
                    2'd0: begin
                        sck <= 1'b0;
                        current_byte = transmit(bit_index[11:3]);
                        flash_mosi <= current_byte[7 - bit_index[2:0]];
                    end
                    2'd2: sck <= 1'b1;
                    2'd3: begin
                        received <= {received[6:0], flash_miso};
                        if (bit_index[2:0] == 3'd7) begin
                            if (opcode == 8'h9F && bit_index[11:3] >= 9'd1 && bit_index[11:3] <= 9'd3)
                                identity <= {identity[15:0], received[6:0], flash_miso};
                            if (opcode == 8'h05 && bit_index[11:3] == 9'd1)
                                flash_status <= {received[6:0], flash_miso};
                            if (opcode == 8'h03 && bit_index[11:3] >= 9'd4)
                                buffer[bit_index[11:3] - 9'd4] <= {received[6:0], flash_miso};
                        end
                        bit_index <= bit_index + 12'd1;
                        if (bit_index == last_bit) begin
                            active <= 1'b0;
                            ending <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end

            // The program and erase timer starts as chip select rises.
            if (ending) begin
                ending <= 1'b0;
                flash_cs_n <= 1'b1;
                sck <= 1'b0;
                gap <= 4'd7;
                expired <= (ticks >= limit);
                if (opcode == 8'h02 || opcode == 8'h20 || opcode == 8'hD8) begin
                    prescaler <= 0;
                    ticks <= 13'd0;
                    limit <= (opcode == 8'h02) ? PROGRAM_TICKS :
                             (opcode == 8'h20) ? SECTOR_TICKS : BLOCK_TICKS;
                end
            end

            // SEQUENCER
            if (!active && !ending) begin
                case (state)
                    WRITE_ENABLE:
                        if (opcode != 8'h06 || length != 9'd1) begin
                            begin_transfer(8'h06, 9'd1);
                        end else begin
                            state <= MAIN;
                            opcode <= 8'h00;
                        end
                    MAIN:
                        case (operation)
                            3'd1:
                                if (opcode != 8'h9F) begin
                                    begin_transfer(8'h9F, 9'd4);
                                end else begin
                                    if (identity[23:16] != 8'h00 && identity[23:16] != 8'hFF &&
                                            identity[7:0] == CAPACITY_LOG2) begin
                                        identified <= 1'b1;
                                        finish_command(4'd0);
                                    end else begin
                                        identified <= 1'b0;
                                        finish_command(4'd8);
                                    end
                                    opcode <= 8'h00;
                                end
                            3'd2:
                                if (opcode != 8'h05) begin
                                    begin_transfer(8'h05, 9'd2);
                                end else begin
                                    if (!flash_status[0])
                                        stuck <= 1'b0;
                                    finish_command(4'd0);
                                    opcode <= 8'h00;
                                end
                            3'd3:
                                if (opcode != 8'h03) begin
                                    begin_transfer(8'h03, size + 9'd4);
                                end else begin
                                    finish_command(4'd0);
                                    opcode <= 8'h00;
                                end
                            default:
                                if (opcode == 8'h00) begin
                                    begin_transfer((operation == 3'd4) ? 8'h02 :
                                                   (operation == 3'd5) ? 8'h20 : 8'hD8,
                                                   (operation == 3'd4) ? size + 9'd4 : 9'd4);
                                end else begin
                                    state <= POLL;
                                    opcode <= 8'h00;
                                end
                        endcase
                    POLL, RECOVER:
                        if (opcode != 8'h05) begin
                            begin_transfer(8'h05, 9'd2);
                        end else if (!flash_status[0] || expired) begin
                            opcode <= 8'h00;
                            if (state == RECOVER) begin
                                stuck <= flash_status[0];
                                busy <= 1'b0;
                                recovering <= 1'b0;
                                state <= IDLE;
                            end else if (flash_status[0]) begin
                                stuck <= 1'b1;
                                finish_command(4'd7);
                            end else begin
                                finish_command(4'd0);
                            end
                        end else begin
                            begin_transfer(8'h05, 9'd2);
                        end
                    default: ;
                endcase
            end
        end
    end

endmodule

`default_nettype wire
