// Transmit side of one link: symbol and basis frames from two FIFOs, training in idle.
`timescale 1ns / 1ps
`default_nettype none

module link_tx #(
    parameter BLOCKS           = 48,
    parameter TX_START_ENTRIES = 128,
    parameter SAMPLE_ADDR      = 10,
    parameter BASIS_ADDR       = 9
) (
    input  wire                   clk_tx,
    input  wire                   rst_tx,

    /* verilator lint_off UNUSEDSIGNAL */ // entry bits 33:32 are always zero
    input  wire [35:0]            sample_data,
    input  wire                   sample_empty,
    input  wire [SAMPLE_ADDR:0]   sample_level,
    input  wire                   sample_hold,
    output wire                   sample_pop,

    input  wire                   close_abort,      // head of the close queue, 1 for ABORT
    input  wire                   close_empty,
    input  wire                   close_hold,
    output wire                   close_pop,

    input  wire [35:0]            basis_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                   basis_empty,
    input  wire [BASIS_ADDR:0]    basis_level,
    input  wire                   basis_hold,
    output wire                   basis_pop,

    output wire [15:0]            tx_nibbles,       // bit 4p+3 first on pair p

    input  wire                   bus_valid,
    input  wire                   bus_write,
    input  wire [19:0]            bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */ // registers here only clear on a write
    input  wire [31:0]            bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                    bus_ready = 1'b0,
    output reg  [31:0]            bus_rdata = 32'd0,
    output reg  [1:0]             bus_status = 2'd0
);

    // LINK WORDS
    localparam [15:0] WORD_T0  = 16'hFFFF;
    localparam [15:0] WORD_T1  = 16'h9999;
    localparam [15:0] WORD_T2  = 16'h4444;
    localparam [15:0] WORD_T3  = 16'hCCCC;
    localparam [15:0] WORD_SOF = 16'h5A0F;
    localparam [15:0] WORD_EOF = 16'hA5F0;
    localparam [15:0] WORD_ABT = 16'h3C3C;

    localparam [1:0] KIND_SAMPLE = 2'd0;
    localparam [1:0] KIND_START  = 2'd1;
    localparam [1:0] KIND_END    = 2'd2;

    localparam [9:0] SYMBOL_LAST_WORD = 10'd515;
    localparam [9:0] BASIS_LAST_WORD  = 10'd131;
    localparam [7:0] LAST_BLOCK       = BLOCKS - 1;

    localparam [14:0] QUIET_WORDS = 8 + 516 * BLOCKS + 8;   // one outgoing symbol frame

    localparam [SAMPLE_ADDR:0] START_LEVEL  = TX_START_ENTRIES + 1;
    localparam [SAMPLE_ADDR:0] START_LEVEL1 = TX_START_ENTRIES + 2;
    localparam [SAMPLE_ADDR:0] START_LEVEL2 = TX_START_ENTRIES + 3;
    localparam [BASIS_ADDR:0]  BASIS_FRAME  = 67;    // START x2, 64 samples, END
    localparam [BASIS_ADDR:0]  BASIS_FRAME1 = 68;
    localparam [BASIS_ADDR:0]  BASIS_FRAME2 = 69;

    // SEQUENCE
    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_HEAD    = 3'd1;   // SOF, H0 to H3
    localparam [2:0] S_BLOCK   = 3'd2;
    localparam [2:0] S_CRC     = 3'd3;   // C0, C1, EOF
    localparam [2:0] S_ABORT   = 3'd4;   // ABT x4
    localparam [2:0] S_TRAILER = 3'd5;   // R0 to R7, symbol frames only

    reg  [2:0]  state = S_IDLE;
    reg  [9:0]  position = 10'd0;
    reg         at_group = 1'b0;         // position below 4, the training words of a block
    reg  [7:0]  block = 8'd0;
    reg         from_basis = 1'b0;       // the frame under way is a basis frame
    reg         padding = 1'b0;          // aborted, zeros to the end of the block
    reg  [1:0]  basis_budget = 2'd0;     // basis frames still allowed after this symbol
    reg  [31:0] head_first = 32'd0;      // H0, H1
    reg  [31:0] head_second = 32'd0;     // H2, H3
    reg  [31:0] sample = 32'd0;
    reg         discard_sample = 1'b0;   // drop entries up to the next END or ABORT
    reg         discard_basis = 1'b0;
    reg  [1:0]  owed = 2'd0;             // closes taken from the sample FIFO but not yet from the close queue
    reg  [15:0] word = 16'd0;
    reg         covered = 1'b0;          // word is inside the CRC
    reg         crc_restart = 1'b0;
    reg  [31:0] crc = 32'hFFFF_FFFF;

    // SOURCE OF THE FRAME UNDER WAY
    wire [31:0] source_word  = from_basis ? basis_data[31:0] : sample_data[31:0];
    wire [1:0]  source_kind  = from_basis ? basis_data[35:34] : sample_data[35:34];
    wire        source_empty = from_basis ? basis_empty : sample_empty;
    wire        source_sample = ~source_empty & (source_kind == KIND_SAMPLE);
    wire        source_start  = ~source_empty & (source_kind == KIND_START);
    wire        source_end    = ~source_empty & (source_kind == KIND_END);

    wire in_idle    = (state == S_IDLE);
    wire in_head    = (state == S_HEAD);
    wire in_block   = (state == S_BLOCK);
    wire in_trailer = (state == S_TRAILER);
    wire in_crc     = (state == S_CRC);
    wire in_abort   = (state == S_ABORT);

    // POSITION FLAGS
    // Every strobe that takes an entry or ends a frame is decided a cycle
    // ahead from the position, so the pops see only flops and the head kind.
    reg  last_word = 1'b0;
    reg  take_second = 1'b0;             // H2 and H3 are due
    reg  take_sample = 1'b0;             // the next I and Q are due
    reg  take_close = 1'b0;              // END is due after the last sample or trailer entry
    reg  frame_end = 1'b0;               // EOF or the fourth ABT goes out
    reg  symbol_next = 1'b0;             // a symbol frame starts after this T3
    reg  basis_next = 1'b0;              // a basis frame follows this frame
    reg  basis_idle_next = 1'b0;         // a basis frame starts after this T3
    reg  trailer_next = 1'b0;            // R0 to R7 follow this block

    wire [9:0] before_last = from_basis ? BASIS_LAST_WORD - 10'd1 : SYMBOL_LAST_WORD - 10'd1;

    // QUIET TIME AFTER RESET
    // A frame cut by a clk_tx reset has no CRC or EOF, and a receiver can
    // take the idle words after it as samples up to the cut frame's CRC
    // position.
    // Basis frames therefore wait one outgoing symbol frame, trailer
    // included, after the reset. Symbol frames need no wait, because their
    // starts are farther apart than that.
    reg [14:0] quiet_count = QUIET_WORDS;
    reg        quiet = 1'b1;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            quiet_count <= QUIET_WORDS;
            quiet       <= 1'b1;
        end else begin
            if (quiet)
                quiet_count <= quiet_count - 15'd1;
            quiet <= quiet & (quiet_count != 15'd0);
        end
    end

    // FRAME STARTS
    // The close queue tells whether the frame at the head of the sample FIFO
    // has already ended, which the FIFO level alone cannot show for a frame
    // shorter than the start threshold. The levels are a cycle old and are
    // compared a cycle late, so the pops of both cycles are added to the
    // threshold.
    // The three compares are registered without the pops, and the pops of
    // the last two cycles pick one after the register, which keeps the late
    // pop strobes off the compare inputs.
    reg [2:0] sample_deep_after = 3'd0;  // START and the threshold behind it, after 0, 1 or 2 pops
    reg [2:0] basis_whole_after = 3'd0;  // a whole basis frame waits, after 0, 1 or 2 pops
    reg [1:0] sample_popped = 2'd0;
    reg [1:0] basis_popped = 2'd0;

    wire sample_deep = &sample_popped ? sample_deep_after[2]
                     : |sample_popped ? sample_deep_after[1] : sample_deep_after[0];
    wire basis_whole = &basis_popped ? basis_whole_after[2]
                     : |basis_popped ? basis_whole_after[1] : basis_whole_after[0];

    wire sample_start   = ~sample_empty & (sample_data[35:34] == KIND_START);
    wire close_known    = ~close_empty & (owed == 2'd0);
    wire symbol_ready   = sample_start & ~discard_sample & ~sample_hold
                        & (sample_deep | (close_known & ~close_abort));
    wire symbol_dropped = sample_start & ~discard_sample & ~sample_hold & close_known & close_abort;
    wire basis_ready    = ~basis_empty & (basis_data[35:34] == KIND_START) & ~discard_basis
                        & ~basis_hold & basis_whole & ~quiet;
    wire [1:0] budget_after = from_basis ? basis_budget - 2'd1 : 2'd2;

    // The head cannot change between the decision and the start, because
    // nothing else pops a START that is not being discarded. Only a hold can
    // take it away.
    wire symbol_go    = symbol_next & ~sample_hold;
    wire basis_go     = basis_next & ~basis_hold;
    wire basis_idle_go = basis_idle_next & ~basis_hold;
    wire dropped_now  = symbol_dropped & in_idle & ~symbol_go;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            sample_deep_after <= 3'd0;
            basis_whole_after <= 3'd0;
            sample_popped     <= 2'd0;
            basis_popped      <= 2'd0;
            last_word     <= 1'b0;
            take_second   <= 1'b0;
            take_sample   <= 1'b0;
            take_close    <= 1'b0;
            frame_end     <= 1'b0;
            trailer_next  <= 1'b0;
            symbol_next   <= 1'b0;
            basis_next    <= 1'b0;
            basis_idle_next <= 1'b0;
        end else begin
            sample_popped     <= {sample_popped[0], sample_pop};
            basis_popped      <= {basis_popped[0], basis_pop};
            sample_deep_after <= {sample_level >= START_LEVEL2, sample_level >= START_LEVEL1,
                                  sample_level >= START_LEVEL};
            basis_whole_after <= {basis_level >= BASIS_FRAME2, basis_level >= BASIS_FRAME1,
                                  basis_level >= BASIS_FRAME};

            // The trailer takes its first entry in the last word of the
            // block, where a basis frame takes its END. trailer_next follows
            // the block count a cycle late, and only the last two words of a
            // block read it.
            trailer_next <= ~from_basis & (block == LAST_BLOCK);
            last_word    <= (in_block & (position == before_last)) | (in_trailer & (position == 10'd6));
            take_second  <= symbol_go | basis_go | basis_idle_go;
            take_sample  <= ((in_block & (position != 10'd0) & ((position != before_last) | trailer_next))
                           | (in_trailer & (position != 10'd6))) & ~position[0] & ~padding;
            take_close   <= ((in_block & (position == before_last) & from_basis)
                           | (in_trailer & (position == 10'd6))) & ~padding;
            frame_end    <= (in_crc & (position == 10'd1)) | (in_abort & (position == 10'd2));
            symbol_next  <= in_idle & (position[1:0] == 2'd2) & symbol_ready & ~symbol_dropped;
            basis_next   <= ((in_crc & (position == 10'd1)) | (in_abort & (position == 10'd2)))
                          & (budget_after != 2'd0) & basis_ready;

            // A basis frame also leaves from idle, one at a time, while no
            // symbol frame waits. A START that arrives behind it needs the
            // 128-entry threshold, about 2.1 us, and the basis frame takes
            // 1.2 us, so the symbol frame is not delayed.
            basis_idle_next <= in_idle & (position[1:0] == 2'd2) & basis_ready & sample_empty;
        end
    end

    // ENTRIES TAKEN BY THE FRAME
    wire second_ok   = take_second & source_start;
    wire sample_ok   = take_sample & source_sample;
    wire close_ok    = take_close & source_end;
    wire cut         = (take_second & ~source_start) | (take_sample & ~source_sample)
                     | (take_close & ~source_end);
    wire underrun    = cut & source_empty;

    // A frame pops the head when it has the kind due, and pops a close it
    // meets early as well. An unexpected sample or START stays for the
    // discard, which ends at the next close. The pops are formed from each
    // FIFO's own head, not the source mux, because they are the latest
    // strobes of the cycle.
    wire cut_discard = cut & (source_empty | (source_kind == KIND_SAMPLE));
    wire take_any    = take_second | take_sample | take_close;
    wire sample_take = ~from_basis & ~sample_empty
                     & (sample_data[35] ? take_any : sample_data[34] ? take_second : take_sample);
    wire basis_take  = from_basis & ~basis_empty
                     & (basis_data[35] ? take_any : basis_data[34] ? take_second : take_sample);

    // Outside a symbol frame, stray entries and discarded frames leave the
    // sample FIFO one a cycle. A START is swept only while discarding, so a
    // sweep never meets a start.
    wire sample_busy  = ~from_basis & ~in_idle & ~padding & ~in_abort;
    wire sample_sweep = ~sample_empty & ~sample_busy
                      & (discard_sample | (sample_data[35:34] != KIND_START));
    wire basis_busy   = from_basis & ~in_idle & ~padding & ~in_abort;
    wire basis_sweep  = ~basis_empty & ~basis_busy
                      & (discard_basis | (basis_data[35:34] != KIND_START));

    assign sample_pop = sample_take | symbol_go | sample_sweep;
    assign basis_pop  = basis_take | basis_go | basis_idle_go | basis_sweep;

    wire sample_closed = sample_pop & sample_data[35];
    assign close_pop   = ~close_empty & (owed != 2'd0);

    // NEXT WORD
    reg [15:0] word_next;
    reg        covered_next;

    always @(*) begin
        word_next    = WORD_T0;
        covered_next = 1'b0;
        case (state)
            S_IDLE:
                case (position[1:0])
                    2'd0: word_next = WORD_T0;
                    2'd1: word_next = WORD_T1;
                    2'd2: word_next = WORD_T2;
                    default: word_next = WORD_T3;
                endcase
            S_HEAD: begin
                covered_next = (position != 10'd0);
                case (position[2:0])
                    3'd0: word_next = WORD_SOF;
                    3'd1: word_next = head_first[31:16];
                    3'd2: word_next = head_first[15:0];
                    3'd3: word_next = head_second[31:16];
                    default: word_next = head_second[15:0];
                endcase
            end
            S_BLOCK, S_TRAILER: begin
                covered_next = 1'b1;
                if (at_group)
                    case (position[1:0])
                        2'd0: word_next = WORD_T0;
                        2'd1: word_next = WORD_T1;
                        2'd2: word_next = WORD_T2;
                        default: word_next = WORD_T3;
                    endcase
                else
                    word_next = padding ? 16'd0 : position[0] ? sample[15:0] : sample[31:16];
            end
            S_CRC:
                word_next = WORD_EOF;
            default:
                word_next = WORD_ABT;
        endcase
    end

    // CRC AND OUTPUT
    // The CRC runs one word behind the sequence, so C0 and C1 are put in at
    // the output register, where the CRC over the last block word is ready.
    wire [31:0] crc_step;
    reg  [1:0]  crc_slot = 2'd0;          // bit 1 C0, bit 0 C1
    reg  [15:0] line = 16'd0;

    crc32_d16 crc_unit (.crc_in(crc), .data(word), .single(1'b0), .crc_out(crc_step));

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            covered     <= 1'b0;
            crc_restart <= 1'b0;
            crc_slot    <= 2'd0;
        end else begin
            covered     <= covered_next;
            crc_restart <= in_head & (position == 10'd0);
            crc_slot    <= {in_crc & (position == 10'd0), in_crc & (position == 10'd1)};
        end
    end

    always @(posedge clk_tx) begin
        word <= word_next;
        if (crc_restart)
            crc <= 32'hFFFF_FFFF;
        else if (covered)
            crc <= crc_step;
    end

    // Zero words while clk_tx is in reset
    always @(posedge clk_tx) begin
        if (rst_tx)
            line <= 16'd0;
        else
            line <= crc_slot[1] ? ~crc[31:16] : crc_slot[0] ? ~crc[15:0] : word;
    end

    assign tx_nibbles = line;

    // HEADER AND SAMPLE HOLDING
    always @(posedge clk_tx) begin
        if (in_idle & symbol_go)
            head_first <= sample_data[31:0];
        else if ((in_idle & basis_idle_go) | (frame_end & basis_go))
            head_first <= basis_data[31:0];

        if (in_head & second_ok)
            head_second <= source_word;
        else if (in_head & take_second)
            head_second <= 32'd0;

        if (sample_ok)
            sample <= source_word;
    end

    // STATE
    wire symbol_closed = frame_end & ~from_basis;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            state          <= S_IDLE;
            position       <= 10'd0;
            at_group       <= 1'b0;
            block          <= 8'd0;
            from_basis     <= 1'b0;
            padding        <= 1'b0;
            basis_budget   <= 2'd0;
            discard_sample <= 1'b0;
            discard_basis  <= 1'b0;
            owed           <= 2'd0;
        end else begin
            position <= position + 10'd1;
            at_group <= in_block & (position[9:2] == 8'd0) & (position[1:0] != 2'd3);

            case (state)
                S_IDLE: begin
                    position <= {8'd0, position[1:0] + 2'd1};
                    if (symbol_go) begin
                        state      <= S_HEAD;
                        position   <= 10'd0;
                        from_basis <= 1'b0;
                        padding    <= 1'b0;
                    end else if (basis_idle_go) begin
                        state        <= S_HEAD;
                        position     <= 10'd0;
                        from_basis   <= 1'b1;
                        padding      <= 1'b0;
                        basis_budget <= 2'd1;
                    end
                end

                S_HEAD: begin
                    if (position == 10'd4) begin
                        state    <= padding ? S_ABORT : S_BLOCK;
                        position <= 10'd0;
                        at_group <= 1'b1;
                        block    <= 8'd0;
                    end
                end

                // An abort in the last block of a symbol frame pads the
                // trailer too, so ABT always lands at the CRC position.
                S_BLOCK: begin
                    if (last_word) begin
                        position <= 10'd0;
                        at_group <= ~trailer_next;
                        block    <= block + 8'd1;
                        if (trailer_next)
                            state <= S_TRAILER;
                        else if (padding | from_basis)
                            state <= (padding | ~close_ok) ? S_ABORT : S_CRC;
                    end
                end

                S_TRAILER: begin
                    if (last_word) begin
                        state    <= (padding | ~close_ok) ? S_ABORT : S_CRC;
                        position <= 10'd0;
                    end
                end

                default:
                    if (frame_end) begin
                        state        <= S_IDLE;
                        position     <= 10'd0;
                        basis_budget <= budget_after;
                        padding      <= 1'b0;
                        if (basis_go) begin
                            state      <= S_HEAD;
                            from_basis <= 1'b1;
                        end
                    end
            endcase

            if (cut)
                padding <= 1'b1;

            // DISCARDS
            if (sample_hold)
                discard_sample <= 1'b0;
            else if ((cut & ~from_basis & cut_discard) | dropped_now)
                discard_sample <= 1'b1;
            else if (sample_sweep & sample_data[35])
                discard_sample <= 1'b0;

            if (basis_hold)
                discard_basis <= 1'b0;
            else if (cut & from_basis & cut_discard)
                discard_basis <= 1'b1;
            else if (basis_sweep & basis_data[35])
                discard_basis <= 1'b0;

            if (sample_hold | close_hold)
                owed <= 2'd0;
            else if (sample_closed & ~close_pop & (owed != 2'd3))
                owed <= owed + 2'd1;
            else if (close_pop & ~sample_closed)
                owed <= owed - 2'd1;
        end
    end

    // REGISTERS
    reg [31:0] symbols_sent = 32'd0;
    reg [31:0] symbols_aborted = 32'd0;
    reg [31:0] underruns = 32'd0;
    reg [31:0] bases_sent = 32'd0;

    function [31:0] bump;                  // saturating count, cleared by a write
        input [31:0] value;
        input        clear;
        input        event_now;
        begin
            if (clear)
                bump = {31'd0, event_now};
            else if (event_now && value != 32'hFFFF_FFFF)
                bump = value + 32'd1;
            else
                bump = value;
        end
    endfunction

    wire write = bus_valid & bus_write;

    reg sent_event = 1'b0, aborted_event = 1'b0, underrun_event = 1'b0, basis_event = 1'b0;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            sent_event      <= 1'b0;
            aborted_event   <= 1'b0;
            underrun_event  <= 1'b0;
            basis_event     <= 1'b0;
            symbols_sent    <= 32'd0;
            symbols_aborted <= 32'd0;
            underruns       <= 32'd0;
            bases_sent      <= 32'd0;
            bus_ready       <= 1'b0;
            bus_status      <= 2'd0;
        end else begin
            sent_event     <= symbol_closed & in_crc;
            aborted_event  <= symbol_closed & in_abort;
            underrun_event <= underrun & ~from_basis;
            basis_event    <= frame_end & from_basis & in_crc;

            symbols_sent    <= bump(symbols_sent, write & (bus_addr == 20'h00010), sent_event);
            symbols_aborted <= bump(symbols_aborted, write & (bus_addr == 20'h00011), aborted_event);
            underruns       <= bump(underruns, write & (bus_addr == 20'h00012), underrun_event);
            bases_sent      <= bump(bases_sent, write & (bus_addr == 20'h00013), basis_event);

            bus_ready  <= bus_valid;
            bus_status <= (bus_addr[19:2] == 18'h00004) ? 2'd0 : 2'd2;
        end
    end

    always @(posedge clk_tx)
        case (bus_addr)
            20'h00010: bus_rdata <= symbols_sent;
            20'h00011: bus_rdata <= symbols_aborted;
            20'h00012: bus_rdata <= underruns;
            20'h00013: bus_rdata <= bases_sent;
            default:   bus_rdata <= 32'd0;
        endcase

endmodule

`default_nettype wire
