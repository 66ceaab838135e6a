// Configuration flash port: page buffer, SPI NOR commands and status polls in clk_eth.
`timescale 1ns / 1ps
`default_nettype none

module flash_port #(
    parameter CAPACITY_LOG2 = 24,
    parameter TICK_LOG2     = 16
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

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    // PARAMETER CHECK
    // The layout and the identification gate exist for 64 and 128 Mbit
    // only, so any other capacity stops elaboration on a missing module.
    generate
        if (CAPACITY_LOG2 != 23 && CAPACITY_LOG2 != 24) begin : capacity_check
            flash_capacity_log2_must_be_23_or_24 unsupported ();
        end
    endgenerate

    localparam [7:0]  CAPACITY_CODE = CAPACITY_LOG2[7:0];
    localparam [23:0] CAPACITY_MASK = (CAPACITY_LOG2 == 24) ? 24'hFFFFFF : 24'h7FFFFF;

    localparam [2:0] OP_IDENTIFY = 3'd1, OP_STATUS = 3'd2, OP_READ = 3'd3,
                     OP_PROGRAM = 3'd4, OP_SECTOR = 3'd5, OP_BLOCK = 3'd6;

    localparam [3:0] CAUSE_GOOD = 4'd0, CAUSE_OPERATION = 4'd1, CAUSE_STUCK = 4'd2,
                     CAUSE_UNIDENTIFIED = 4'd3, CAUSE_REGION = 4'd4, CAUSE_PAGE = 4'd5,
                     CAUSE_BEYOND = 4'd6, CAUSE_TIMEOUT = 4'd7, CAUSE_IDENTIFICATION = 4'd8;

    localparam [2:0] STEP_IDLE = 3'd0, STEP_CHECK = 3'd1, STEP_DECIDE = 3'd2,
                     STEP_ENABLE = 3'd3, STEP_COMMAND = 3'd4, STEP_POLL = 3'd5;

    localparam [12:0] TICKS_PROGRAM = 13'd12, TICKS_SECTOR = 13'd1526, TICKS_BLOCK = 13'd7630;

    // HOST REGISTERS
    reg [23:0] address = 24'd0;
    reg [2:0]  operation = 3'd0;
    reg [7:0]  byte_last = 8'd0;          // N - 1
    reg [23:0] identification = 24'd0;
    reg [7:0]  flash_status = 8'd0;
    reg        busy = 1'b1;
    reg        done = 1'b0;
    reg        stuck = 1'b0;
    reg        identified = 1'b0;
    reg [3:0]  cause = 4'd0;
    reg        ignored_command = 1'b0;
    reg        ignored_buffer = 1'b0;
    reg        recovering = 1'b1;
    reg [15:0] ended = 16'd0;
    reg [2:0]  step = STEP_POLL;

    // TRANSFER KIND
    wire command_step  = step == STEP_COMMAND;
    wire kind_enable   = step == STEP_ENABLE;
    wire kind_status   = step == STEP_POLL || (command_step && operation == OP_STATUS);
    wire kind_identify = command_step && operation == OP_IDENTIFY;
    wire kind_read     = command_step && operation == OP_READ;
    wire kind_program  = command_step && operation == OP_PROGRAM;
    wire kind_sector   = command_step && operation == OP_SECTOR;
    wire kind_block    = command_step && operation == OP_BLOCK;

    wire [7:0] opcode = kind_enable   ? 8'h06 :
                        kind_status   ? 8'h05 :
                        kind_identify ? 8'h9F :
                        kind_read     ? 8'h03 :
                        kind_program  ? 8'h02 :
                        kind_sector   ? 8'h20 : 8'hD8;

    wire [31:0] header = {opcode, address[23:16], address[15:12] & {4{~kind_block}},
                          address[11:0] & {12{~(kind_sector | kind_block)}}};

    // BIT ENGINE
    // One bit takes four cycles: SCK falls and MOSI changes at the first,
    // SCK rises at the third and MISO is sampled at the fourth, all at the
    // pins, which follow the engine by a cycle. The transfer count runs on
    // to 8 after a transfer and holds chip select high.
    reg        sck = 1'b0, sck_pin = 1'b0;
    reg        active = 1'b0;
    reg        ending = 1'b0;
    reg        transfer_end = 1'b0, fill = 1'b0, closing = 1'b0;
    reg        byte_taken = 1'b0;         // a byte's last bit entered shift
    reg [4:0]  cycle = 5'd0;
    reg [8:0]  byte_index = 9'h1FC;       // 0x1FC to 0x1FF for the header, then the data byte
    reg [30:0] shift = 31'd0;             // MOSI takes bit 31 straight from its source
    reg [31:0] ram_data;
    wire       miso_sample;

    wire transfer_step = step == STEP_ENABLE || step == STEP_COMMAND || step == STEP_POLL;
    wire start = transfer_step && !active && cycle[3];

    wire [1:0] header_last = kind_enable ? 2'd0 : kind_status ? 2'd1 : 2'd3;
    wire last_byte = (kind_read || kind_program) ? !byte_index[8] && byte_index[7:0] == byte_last
                                                 : byte_index[1:0] == header_last;

    // A program loads the next buffer word at the first edge of every
    // fourth data byte. Its byte index steps at the third edge of the last
    // bit, ahead of the load, while a read steps after the byte is written.
    wire load_word = kind_program && !byte_index[8] && byte_index[1:0] == 2'd0 &&
                     cycle[4:2] == 3'd0;
    wire step_index = kind_read ? byte_taken : cycle == 5'd30;
    wire [8:0] next_index = byte_index + 9'd1;

    always @(posedge clk) begin
        transfer_end <= closing;
        byte_taken   <= fill && cycle == 5'd1;
        if (rst) begin
            sck        <= 1'b0;
            active     <= 1'b0;
            ending     <= 1'b0;
            cycle      <= 5'd0;
        end else if (start) begin
            active     <= 1'b1;
            ending     <= 1'b0;
            cycle      <= 5'd1;
            byte_index <= 9'h1FC;
            shift      <= header[30:0];
        end else if (active) begin
            cycle <= cycle + 5'd1;
            if (cycle[1:0] == 2'd0) begin
                sck <= 1'b0;
                if (ending)
                    active <= 1'b0;
                if (load_word)
                    shift <= ram_data[30:0];
                else
                    shift <= {shift[29:0], 1'b0};
            end
            if (cycle[1:0] == 2'd2)
                sck <= 1'b1;
            if (cycle == 5'd30)
                ending <= last_byte;
            if (step_index)
                byte_index <= next_index;
        end else if (!cycle[3]) begin
            cycle <= cycle + 5'd1;
        end
        if (fill)
            shift[0] <= miso_sample;
    end

    // The flash clock leaves on the dedicated MCLK ball, which user logic
    // reaches only through this primitive.
    USRMCLK clock_out (.USRMCLKI(sck_pin), .USRMCLKTS(1'b0));

    // HOST BUS
    // The decode is registered a cycle ahead, as in the global registers.
    reg access = 1'b0;
    reg waiting = 1'b0;
    reg select_address = 1'b0, select_command = 1'b0, select_status = 1'b0;
    reg select_identification = 1'b0, select_buffer = 1'b0;

    always @(posedge clk) begin
        access                <= bus_valid & ~rst;
        select_address        <= bus_addr == 20'h00100;
        select_command        <= bus_addr == 20'h00101;
        select_status         <= bus_addr == 20'h00102;
        select_identification <= bus_addr == 20'h00103;
        select_buffer         <= bus_addr[19:6] == 14'h0006;
    end

    wire host_write = access & bus_write;
    wire take = host_write & select_command & ~busy;

    // PAGE BUFFER
    // One 64 x 32 block RAM with a write enable per byte lane. Its read data
    // is registered again in the fabric, because the block's clock to output
    // leaves too little of the cycle for the shift register's load, so a word
    // arrives two cycles after its address. The bit engine takes the read
    // address two cycles before the first edge of a byte, and a host buffer
    // read is answered once its own word has arrived.
    // A read and a write of one word in the same cycle happen only for a host
    // read during a read command, whose result is left open, so the buffer is
    // marked to return either word there and needs no bypass.
    (* no_rw_check *)
    reg [31:0] buffer [0:63];
    reg [31:0] ram_word;                  // block output
    reg [1:0]  ram_taken = 2'd0;          // bit engine's read address 1 and 2 cycles ago

    wire       engine_read = active && cycle == 5'd30;
    wire [5:0] read_address = engine_read ? next_index[7:2] : bus_addr[5:0];
    wire [5:0] write_address = busy ? byte_index[7:2] : bus_addr[5:0];

    // A read writes each byte in the cycle after its last bit enters the
    // shift register, which for the last byte is the cycle after chip select
    // rises, so the engine keeps the write port for as long as the command
    // is busy.
    wire buffer_write = host_write & select_buffer & ~busy;
    wire byte_write = kind_read && byte_taken && !byte_index[8];
    wire [31:0] write_data = busy ? {4{shift[7:0]}} : bus_wdata;

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            if (buffer_write || (byte_write && byte_index[1:0] == lane[1:0]))
                buffer[write_address][31 - 8 * lane -: 8] <= write_data[31 - 8 * lane -: 8];
        ram_word <= buffer[read_address];
    end

    always @(posedge clk) begin
        ram_data  <= ram_word;
        ram_taken <= {ram_taken[0], engine_read};
    end

    // REFUSALS
    // The refusal is registered in the check step and acted on in the next,
    // which keeps the page compare out of the paths into the outcome registers.
    wire bad_operation = operation == 3'd0 || operation == 3'd7;
    wire write_operation = operation == OP_PROGRAM || operation == OP_SECTOR || operation == OP_BLOCK;
    wire page_crossed = address[7:0] > ~byte_last;   // address bits 7:0 plus N above 256
    wire last_page = &(address[23:8] | ~CAPACITY_MASK[23:8]);
    wire beyond = |(address & ~CAPACITY_MASK) || (last_page && page_crossed);

    wire [3:0] refusal = bad_operation                            ? CAUSE_OPERATION :
                         (operation == OP_READ && beyond)         ? CAUSE_BEYOND :
                         !write_operation                         ? CAUSE_GOOD :
                         stuck                                    ? CAUSE_STUCK :
                         !identified                              ? CAUSE_UNIDENTIFIED :
                         address[23:22] != 2'd0                   ? CAUSE_REGION :
                         (operation == OP_PROGRAM && page_crossed) ? CAUSE_PAGE : CAUSE_GOOD;

    reg [3:0] refusal_held = CAUSE_GOOD;

    always @(posedge clk)
        refusal_held <= refusal;

    // TIMEOUT
    // The timer starts as chip select rises after a program or erase, and
    // at the end of a reset for the recovery, which has the block limit.
    localparam TIMER_BITS = TICK_LOG2 + 13;

    localparam [TIMER_BITS-1:0] TIMER_STEP = 1;

    reg [TIMER_BITS-1:0] timer = {TIMER_BITS{1'b0}};
    reg                  expired = 1'b0;

    wire timer_start = active && cycle[1:0] == 2'd0 && ending &&
                       (kind_program || kind_sector || kind_block);
    wire [12:0] timeout = operation == OP_PROGRAM ? TICKS_PROGRAM :
                          operation == OP_SECTOR  ? TICKS_SECTOR : TICKS_BLOCK;

    always @(posedge clk) begin
        if (rst || timer_start) begin
            timer   <= {TIMER_BITS{1'b0}};
            expired <= 1'b0;
        end else begin
            timer <= timer + TIMER_STEP;
            if (timer[TIMER_BITS-1:TICK_LOG2] == timeout)
                expired <= 1'b1;
        end
    end

    // SEQUENCE
    wire identity_good = shift[23:16] != 8'h00 && shift[23:16] != 8'hFF &&
                         shift[7:0] == CAPACITY_CODE;
    wire in_progress = shift[0];

    wire refused      = step == STEP_DECIDE && refusal_held != CAUSE_GOOD;
    wire command_done = command_step && transfer_end && !write_operation;
    wire poll_done    = step == STEP_POLL && transfer_end && (!in_progress || expired);
    wire finish       = refused || command_done || (poll_done && !recovering);

    wire [3:0] finish_cause = refused ? refusal_held :
                              (command_done && operation == OP_IDENTIFY && !identity_good) ?
                                  CAUSE_IDENTIFICATION :
                              (poll_done && in_progress) ? CAUSE_TIMEOUT : CAUSE_GOOD;

    always @(posedge clk) begin
        if (rst) begin
            address         <= 24'd0;
            operation       <= 3'd0;
            byte_last       <= 8'd0;
            identification  <= 24'd0;
            flash_status    <= 8'd0;
            busy            <= 1'b1;
            done            <= 1'b0;
            stuck           <= 1'b0;
            identified      <= 1'b0;
            cause           <= CAUSE_GOOD;
            ignored_command <= 1'b0;
            ignored_buffer  <= 1'b0;
            recovering      <= 1'b1;
            ended           <= 16'd0;
            step            <= STEP_POLL;
        end else begin
            // host writes
            if (host_write && (select_address || select_command) && busy)
                ignored_command <= 1'b1;
            if (host_write && select_buffer && busy)
                ignored_buffer <= 1'b1;
            if (host_write && select_address && !busy)
                address <= bus_wdata[23:0];
            if (take) begin
                operation       <= bus_wdata[2:0];
                byte_last       <= bus_wdata[15:8];
                busy            <= 1'b1;
                done            <= 1'b0;
                cause           <= CAUSE_GOOD;
                ignored_command <= 1'b0;
                ignored_buffer  <= 1'b0;
                step            <= STEP_CHECK;
            end

            // steps
            if (step == STEP_CHECK)
                step <= STEP_DECIDE;
            if (step == STEP_DECIDE && !refused)
                step <= write_operation ? STEP_ENABLE : STEP_COMMAND;
            if (step == STEP_ENABLE && transfer_end)
                step <= STEP_COMMAND;
            if (command_step && transfer_end) begin
                if (operation == OP_IDENTIFY) begin
                    identification <= shift[23:0];
                    identified     <= identity_good;
                end
                if (operation == OP_STATUS) begin
                    flash_status <= shift[7:0];
                    if (!in_progress)
                        stuck <= 1'b0;
                end
                if (write_operation)
                    step <= STEP_POLL;
            end
            if (step == STEP_POLL && transfer_end) begin
                flash_status <= shift[7:0];
                if (in_progress && expired)
                    stuck <= 1'b1;
            end

            // outcomes
            if (finish) begin
                busy  <= 1'b0;
                done  <= 1'b1;
                cause <= finish_cause;
                ended <= ended + 16'd1;
                step  <= STEP_IDLE;
            end
            if (poll_done && recovering) begin
                busy       <= 1'b0;
                recovering <= 1'b0;
                step       <= STEP_IDLE;
            end
        end
    end

    // READ
    wire [31:0] status_word = {ended, 5'd0, recovering, ignored_buffer, ignored_command,
                               cause, identified, stuck, done, busy};
    wire serve = access | waiting;
    wire hold = select_buffer & ~bus_write & (access | ram_taken[1]);
    wire decoded = select_address | select_command | select_status | select_identification |
                   select_buffer;

    always @(posedge clk) begin
        waiting    <= serve & hold & ~rst;
        bus_ready  <= serve & ~hold & ~rst;
        bus_status <= decoded ? 2'd0 : 2'd2;
        bus_rdata  <= ({32{select_address}}        & {8'd0, address}) |
                      ({32{select_command}}        & {16'd0, byte_last, 5'd0, operation}) |
                      ({32{select_status}}         & status_word) |
                      ({32{select_identification}} & {flash_status, identification}) |
                      ({32{select_buffer}}         & ram_data);
    end

    // I/O REGISTERS
    // The engine is far from the bank 8 balls, so chip select, MOSI and SCK
    // pass a fabric flop before their I/O cells and USRMCLK, and every pin
    // follows the engine by one cycle. MISO is sampled in its I/O cell at
    // every edge, and a shift leaves bit 0 free for the sample of the bit
    // before it, which fills it an edge later.
    wire bit_edge    = active && cycle[1:0] == 2'd0;
    wire cs_update   = rst || start || (bit_edge && ending);
    wire mosi_update = !rst && (start || (bit_edge && !ending));
    wire mosi_next   = start ? header[31] : load_word ? ram_data[31] : shift[30];

    reg cs_hold = 1'b1;
    reg mosi_hold = 1'b0;

    always @(posedge clk) begin
        if (cs_update)
            cs_hold <= rst || !start;
        if (mosi_update)
            mosi_hold <= mosi_next;
        sck_pin <= sck;
        fill    <= active && !rst && cycle[1:0] == 2'd0 && !load_word;
        closing <= active && !rst && cycle[1:0] == 2'd0 && ending;
    end

    OFS1P3BX cs_register (.D(cs_hold), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(flash_cs_n));
    OFS1P3DX mosi_register (.D(mosi_hold), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(flash_mosi));
    IFS1P3DX miso_register (.D(flash_miso), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(miso_sample));

endmodule

`default_nettype wire
