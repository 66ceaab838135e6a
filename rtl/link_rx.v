// Receive side of one link: bit alignment, lock, deframing, CRC and the eye scan of its pairs.
`timescale 1ns / 1ps
`default_nettype none

module link_rx #(
    parameter BLOCKS      = 48,
    parameter MIN_SPACING = 29990,
    parameter FIFO_ADDR   = 10,
    parameter DELAY_TAPS  = 21          // DELAYF taps after LOADN
) (
    input  wire               clk_rx,
    input  wire               rst_rx,

    input  wire [15:0]        rx_nibbles,       // bit 4p+3 earliest on pair p
    output wire [3:0]         phy_bitslip,
    output wire [3:0]         phy_delay_loadn,
    output reg  [3:0]         phy_delay_move = 4'd0,
    output reg  [3:0]         phy_delay_direction = 4'd0,
    output reg                rx_lock = 1'b0,

    output reg                fifo_wr_en = 1'b0,
    output reg  [35:0]        fifo_wr_data = 36'd0,
    input  wire [FIFO_ADDR:0] fifo_wr_level,
    input  wire               fifo_wr_hold,

    input  wire               bus_valid,
    input  wire               bus_write,
    input  wire [19:0]        bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */ // only the tap and scan registers take data
    input  wire [31:0]        bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                bus_ready = 1'b0,
    output reg  [31:0]        bus_rdata = 32'd0,
    output reg  [1:0]         bus_status = 2'd0
);

    // LINK WORDS
    localparam [15:0] PATTERN  = 16'hF94C;     // one pair over T0 to T3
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
    localparam [1:0] KIND_ABORT  = 2'd3;

    localparam [9:0] IDLE_SPACING     = 10'd4;
    localparam [9:0] FRAME_SPACING    = 10'd516;
    localparam [9:0] SYMBOL_LAST_WORD = 10'd515;
    localparam [9:0] BASIS_LAST_WORD  = 10'd131;
    localparam [7:0] LAST_BLOCK       = BLOCKS - 1;

    localparam integer SINCE_BITS = $clog2(MIN_SPACING + 2);
    localparam [SINCE_BITS-1:0] SINCE_FULL = MIN_SPACING + 1;
    localparam [SINCE_BITS-1:0] SINCE_AFTER = 2;      // at H0, counted from the SOF

    // Alignment is done in fabric, so the phy's own bit slip is never pulsed.
    assign phy_bitslip = 4'd0;

    // BIT HISTORY AND PATTERN MATCH
    // Pair p keeps 19 bits, enough for every offset k = 4 delay + slip up to
    // 15. A match at offset k means T3 of that pair ends k bits back.
    reg  [15:0] align = 16'd0;             // offset k of each pair in use
    reg  [15:0] word_early = 16'd0;
    wire [63:0] match;                     // bit 16p + k
    wire [15:0] deskewed;

    function [3:0] nibble_at;
        input [18:0] bits;
        input [3:0]  offset;
        nibble_at = bits[{1'b0, offset} +: 4];
    endfunction

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : lane
            reg  [18:0] history = 19'd0;   // newest bit at the bottom
            reg  [15:0] found = 16'd0;

            always @(posedge clk_rx) begin
                history <= {history[14:0], rx_nibbles[4 * pair +: 4]};
                found   <= {found[11:0],
                            history[18:3] == PATTERN, history[17:2] == PATTERN,
                            history[16:1] == PATTERN, history[15:0] == PATTERN};
            end

            assign match[16 * pair +: 16]  = found;
            assign deskewed[4 * pair +: 4] = nibble_at(history, align[4 * pair +: 4]);
        end
    endgenerate

    always @(posedge clk_rx)
        word_early <= deskewed;

    // EYE SCAN CONTROLS
    wire        scan_request_word;         // 0x00005 with bit 0 set, to be taken with bus_valid
    wire        scan_running;              // from the request to the last step back
    wire        scan_steer;                // every goal follows scan_value
    wire        scan_hold;                 // goals change only when loaded
    wire        scan_pause;                // no steps while the centres are chosen
    wire [6:0]  scan_value;                // the sweep tap, or the centre being loaded
    wire [3:0]  scan_load;                 // goal loads of the pairs
    wire        scan_load_centre;          // the loaded pair takes its centre, else its target
    wire        scan_finish;
    reg         delay_reached = 1'b0;      // every pair at its goal a cycle ago, no MOVE out

    // HUNT
    // Pair 0 is taken at offset 6 to 9 and every pair anywhere in 0 to 15,
    // which covers a skew of six bit times either way from pair 0. Idle
    // repeats every 16 bits, so each pair then has exactly one match.
    function [4:0] lowest;                 // {found, offset}
        input [15:0] flags;
        integer      index;
        begin
            lowest = 5'd0;
            for (index = 15; index >= 0; index = index - 1)
                if (flags[index])
                    lowest = {1'b1, index[3:0]};
        end
    endfunction

    wire [4:0] first0 = lowest({6'd0, match[9:6], 6'd0});
    wire [4:0] first1 = lowest(match[31:16]);
    wire [4:0] first2 = lowest(match[47:32]);
    wire [4:0] first3 = lowest(match[63:48]);

    wire candidate = first0[4] & first1[4] & first2[4] & first3[4];

    reg  [15:0] hunt_align = 16'd0;
    reg         candidate_seen = 1'b0;
    reg  [15:0] candidate_align = 16'd0;
    reg         track_seen = 1'b0;         // every pair matches at hunt_align
    reg  [1:0]  hunt_count = 2'd0;         // groups in a row, up to 3
    reg         hunt_frame = 1'b0;         // spacing is 516, not 4
    reg  [9:0]  hunt_age = 10'd0;

    wire [15:0] match0 = match[15:0];
    wire [15:0] match1 = match[31:16];
    wire [15:0] match2 = match[47:32];
    wire [15:0] match3 = match[63:48];
    wire track = match0[hunt_align[3:0]] & match1[hunt_align[7:4]]
               & match2[hunt_align[11:8]] & match3[hunt_align[15:12]];

    // The spacing flags are set a cycle ahead from the age.
    reg  at_idle_spacing = 1'b0;           // hunt_age is 4
    reg  at_frame_spacing = 1'b0;          // hunt_age is 516

    wire hunt_due  = (hunt_count == 2'd1) ? (at_idle_spacing | at_frame_spacing)
                   : (hunt_frame ? at_frame_spacing : at_idle_spacing);
    wire hunt_pass = (hunt_count != 2'd0) & hunt_due & track_seen;
    wire hunt_lock = hunt_pass & hunt_count[1];
    wire restart   = ~hunt_pass & candidate_seen & (~hunt_count[1] | hunt_due);

    always @(posedge clk_rx)
        candidate_align <= {first3[3:0], first2[3:0], first1[3:0], first0[3:0]};

    // The hunt is held in reset while a scan runs and, after a clk_rx reset
    // or a scan, until every pair has reached its target.
    reg hunt_wait = 1'b0;

    always @(posedge clk_rx) begin
        if (rst_rx | hunt_wait) begin
            candidate_seen   <= 1'b0;
            track_seen       <= 1'b0;
            hunt_align       <= 16'd0;
            hunt_count       <= 2'd0;
            hunt_frame       <= 1'b0;
            hunt_age         <= 10'd0;
            at_idle_spacing  <= 1'b0;
            at_frame_spacing <= 1'b0;
        end else begin
            candidate_seen  <= candidate;
            track_seen      <= track;

            if (hunt_age != 10'd1023)
                hunt_age <= hunt_age + 10'd1;
            at_idle_spacing  <= (hunt_age == IDLE_SPACING - 10'd1);
            at_frame_spacing <= (hunt_age == FRAME_SPACING - 10'd1);

            if (hunt_pass | restart) begin
                hunt_age         <= 10'd1;
                at_idle_spacing  <= 1'b0;
                at_frame_spacing <= 1'b0;
            end

            if (hunt_pass) begin
                if (hunt_count == 2'd1)
                    hunt_frame <= at_frame_spacing;
                if (hunt_count != 2'd3)
                    hunt_count <= hunt_count + 2'd1;
            end else if (restart) begin
                hunt_count <= 2'd1;
                hunt_align <= candidate_align;
            end else if (hunt_due & (hunt_count != 2'd0)) begin
                if (hunt_count[1] | at_frame_spacing)
                    hunt_count <= 2'd0;
            end
        end
    end

    // ALIGNED WORDS
    reg        [15:0] word = 16'd0;
    reg               is_t0 = 1'b0, is_t1 = 1'b0, is_t2 = 1'b0, is_t3 = 1'b0;
    reg               is_sof = 1'b0, is_eof = 1'b0, is_abt = 1'b0;
    reg        [2:0]  train_run = 3'd0;
    reg        [2:0]  abort_run = 3'd0;

    always @(posedge clk_rx) begin
        word      <= word_early;
        is_t0     <= (word_early == WORD_T0);
        is_t1     <= (word_early == WORD_T1);
        is_t2     <= (word_early == WORD_T2);
        is_t3     <= (word_early == WORD_T3);
        is_sof    <= (word_early == WORD_SOF);
        is_eof    <= (word_early == WORD_EOF);
        is_abt    <= (word_early == WORD_ABT);
        train_run <= {train_run[1] & is_t2, train_run[0] & is_t1, is_t0};
        abort_run <= {abort_run[1] & is_abt, abort_run[0] & is_abt, is_abt};
    end

    wire group_ok = train_run[2] & is_t3;
    wire abort_ok = abort_run[2] & is_abt;

    // FRAME STATE
    localparam [2:0] S_HUNT  = 3'd0;
    localparam [2:0] S_IDLE  = 3'd1;
    localparam [2:0] S_HEAD  = 3'd2;
    localparam [2:0] S_BLOCK = 3'd3;
    localparam [2:0] S_TRAIL = 3'd4;

    reg  [2:0]  state = S_HUNT;
    reg  [9:0]  position = 10'd0;          // word within the group, header, block or trailer
    reg         at0 = 1'b0, at1 = 1'b0, at2 = 1'b0, at3 = 1'b0;
    reg         at_last = 1'b0;            // last word of the block
    reg         at_sample = 1'b0;          // Q of a sample, position odd and 5 or more
    reg  [7:0]  block = 8'd0;
    reg         failed = 1'b0;             // the last group check failed
    reg  [1:0]  await_idle = 2'd0;         // idle groups still needed before a SOF counts
    reg         known = 1'b0;              // the frame was entered at its SOF
    reg         basis = 1'b0;
    reg         accepted = 1'b0;
    reg         crc_ok = 1'b0;
    reg  [31:0] crc = 32'hFFFF_FFFF;
    reg  [15:0] head0 = 16'd0, head1 = 16'd0, head2 = 16'd0, head3 = 16'd0;
    reg  [15:0] first_half = 16'd0;        // I of the sample under way, or C0
    reg  [SINCE_BITS-1:0] since = SINCE_FULL;

    wire [31:0] crc_next;

    crc32_d16 crc_unit (.crc_in(crc), .data(word), .single(1'b0), .crc_out(crc_next));

    wire in_idle  = (state == S_IDLE);
    wire in_head  = (state == S_HEAD);
    wire in_block = (state == S_BLOCK);
    wire in_trail = (state == S_TRAIL);

    wire [9:0] before_last = basis ? BASIS_LAST_WORD - 10'd1 : SYMBOL_LAST_WORD - 10'd1;
    wire       last_block  = basis | (block == LAST_BLOCK);

    wire basis_type = (word[15:12] == 4'd2);
    wire spaced     = (since == SINCE_FULL);
    wire accept_now = (await_idle == 2'd0) & (basis_type | spaced) & ~scan_running;

    wire check_slot = (in_idle | in_block) & at3;
    wire abt_abort  = in_block & at3 & abort_ok;
    wire group_fail = check_slot & ~group_ok & ~abt_abort;
    wire lose_lock  = group_fail & failed;

    wire frame_open  = in_head & at0;
    wire trail_done  = in_trail & ((at2 & (is_eof | ~is_abt)) | at3);
    wire trail_good  = in_trail & at2 & is_eof & crc_ok;
    wire frame_bad   = abt_abort | lose_lock | (trail_done & ~trail_good);
    wire crc_failure = accepted & in_trail & at2 & is_eof & ~crc_ok;

    // Positions that decide anything are kept as flags, set a cycle ahead,
    // so that no decision waits on a 10-bit compare.
    task move;
        input [9:0] where;
        begin
            position  <= where;
            at0       <= (where == 10'd0);
            at1       <= 1'b0;
            at2       <= 1'b0;
            at3       <= 1'b0;
            at_last   <= 1'b0;
            at_sample <= 1'b0;
        end
    endtask
    wire too_early   = frame_open & (await_idle == 2'd0) & ~basis_type & ~spaced;

    always @(posedge clk_rx) begin
        if (rst_rx) begin
            state      <= S_HUNT;
            position   <= 10'd0;
            at0        <= 1'b0;
            at1        <= 1'b0;
            at2        <= 1'b0;
            at3        <= 1'b0;
            at_last    <= 1'b0;
            at_sample  <= 1'b0;
            block      <= 8'd0;
            failed     <= 1'b0;
            await_idle <= 2'd0;
            known      <= 1'b0;
            basis      <= 1'b0;
            accepted   <= 1'b0;
            crc_ok     <= 1'b0;
            since      <= SINCE_FULL;
            align      <= 16'd0;
        end else begin
            if (since != SINCE_FULL)
                since <= since + 1'b1;

            if (state == S_HUNT)
                align <= hunt_align;

            position  <= position + 10'd1;
            at0       <= 1'b0;
            at1       <= at0;
            at2       <= at1;
            at3       <= at2;
            at_last   <= (position == before_last);
            at_sample <= ~position[0] & (position[9:2] != 8'd0);

            case (state)
                S_HUNT:
                    if (hunt_lock) begin
                        state      <= hunt_frame ? S_BLOCK : S_IDLE;
                        move(hunt_frame ? 10'd4 : 10'd0);
                        failed     <= 1'b0;
                        known      <= 1'b0;
                        basis      <= 1'b0;
                        accepted   <= 1'b0;
                        await_idle <= hunt_frame ? 2'd2 : 2'd0;
                    end

                S_IDLE: begin
                    if (at0 && is_sof) begin
                        state <= S_HEAD;
                        move(10'd0);
                        known <= 1'b1;
                    end

                    if (at3) begin
                        move(10'd0);
                        if (group_ok) begin
                            failed <= 1'b0;
                            if (await_idle != 2'd0)
                                await_idle <= await_idle - 2'd1;
                        end else if (failed) begin
                            state <= S_HUNT;
                        end else begin
                            failed <= 1'b1;
                        end
                    end
                end

                S_HEAD: begin
                    if (position[1:0] == 2'd0) begin
                        basis    <= basis_type;
                        accepted <= accept_now;
                        if (accept_now & ~basis_type)
                            since <= SINCE_AFTER;
                    end

                    if (position[1:0] == 2'd3) begin
                        state <= S_BLOCK;
                        move(10'd0);
                        block <= 8'd0;
                    end
                end

                S_BLOCK: begin
                    if (at_last) begin
                        move(10'd0);
                        if (known & last_block)
                            state <= S_TRAIL;
                        else
                            block <= block + 8'd1;
                    end

                    // After a relock inside a frame its length is unknown, so
                    // an EOF in a T2 slot marks its end.
                    if (~known && at2 && is_eof) begin
                        state <= S_IDLE;
                        move(10'd0);
                    end

                    if (at3) begin
                        if (abort_ok) begin
                            state <= S_IDLE;
                            move(10'd0);
                        end else if (group_ok) begin
                            failed <= 1'b0;
                        end else if (failed) begin
                            state <= S_HUNT;
                        end else begin
                            failed <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (at1)
                        crc_ok <= ({first_half, word} == ~crc);

                    // ABT in place of the trailer takes four words, a bad
                    // EOF three.
                    if (trail_done) begin
                        state    <= S_IDLE;
                        accepted <= 1'b0;
                        move(10'd0);
                    end
                end
            endcase

            if (lose_lock)
                accepted <= 1'b0;

            if (scan_running)
                state <= S_HUNT;
        end
    end

    always @(posedge clk_rx) rx_lock <= ~rst_rx & (state != S_HUNT);

    // FRAME DATA
    always @(posedge clk_rx) begin
        if (in_idle & at0 & is_sof)
            crc <= 32'hFFFF_FFFF;
        else if (in_head | in_block)
            crc <= crc_next;

        if (in_head) begin
            case (position[1:0])
                2'd0: head0 <= word;
                2'd1: head1 <= word;
                2'd2: head2 <= word;
                default: head3 <= word;
            endcase
        end

        if ((in_block & ~position[0]) | (in_trail & at0))
            first_half <= word;
    end

    // FIFO WRITES
    // Entries other than END and ABORT leave one word free, so the closing
    // token of a frame always has room.

    reg         live = 1'b0;               // this frame still writes tokens
    reg         started = 1'b0;            // its first START went in
    reg         token_pending = 1'b0;
    reg         token_abort = 1'b0;

    // The FIFO level comes out of a Gray decode late in the cycle, so it is
    // registered as it is and compared in the next cycle. The flags then lag
    // the three most recent writes, which are added back. Reads only lower
    // the level, so room is never overstated.
    reg  [FIFO_ADDR:0] level_late = {(FIFO_ADDR + 1){1'b0}};
    reg  [4:0] below = 5'd0;               // bit n: level < 2^FIFO_ADDR - n
    reg  [4:0] below_data = 5'd0;          // below, cleared while a scan runs
    reg  [1:0] written = 2'd0;             // fifo_wr_en one and two cycles ago

    wire [2:0] in_flight  = {2'd0, written[1]} + {2'd0, written[0]} + {2'd0, fifo_wr_en};
    wire       data_fits  = below_data[in_flight + 3'd1];
    wire       token_fits = below[in_flight];
    wire [4:0] room_now   = {~level_late[FIFO_ADDR] & ~&level_late[FIFO_ADDR-1:2],
                             ~level_late[FIFO_ADDR] & ~(&level_late[FIFO_ADDR-1:2] & |level_late[1:0]),
                             ~level_late[FIFO_ADDR] & ~&level_late[FIFO_ADDR-1:1],
                             ~level_late[FIFO_ADDR] & ~&level_late[FIFO_ADDR-1:0],
                             ~level_late[FIFO_ADDR]};

    wire start1_due = in_head & at3;
    wire start2_due = in_block & (block == 8'd0) & at0;
    wire sample_due = in_block & at_sample;
    wire data_due   = live & (start1_due | start2_due | sample_due);
    wire data_room  = ~fifo_wr_hold & ~token_pending & data_fits;
    wire token_room = ~fifo_wr_hold & token_fits;
    wire token_push = token_pending & token_room;

    wire [35:0] data_entry = start1_due ? {KIND_START, 2'b00, head0, head1}
                           : start2_due ? {KIND_START, 2'b00, head2, head3}
                           : {KIND_SAMPLE, 2'b00, first_half, word};

    // A scan closes a live frame as a lock loss would. From the cycle after
    // the request data entries find no room, and from the one after that
    // the frame state is in hunt, so hunt_wait closes a frame that had
    // nothing due. No frame opens while the scan runs.
    wire count_aborted = live & (fifo_wr_hold | (data_due & ~data_room) | frame_bad | hunt_wait);
    wire count_passed  = token_push & ~token_abort;

    always @(posedge clk_rx) begin
        if (rst_rx) begin
            below         <= 5'd0;
            below_data    <= 5'd0;
            written       <= 2'd0;
            level_late    <= {(FIFO_ADDR + 1){1'b0}};
            fifo_wr_en    <= 1'b0;
            fifo_wr_data  <= 36'd0;
            live          <= 1'b0;
            started       <= 1'b0;
            token_pending <= 1'b0;
            token_abort   <= 1'b0;
        end else if (fifo_wr_hold) begin
            // The crossing clears both pointers in hold, so the frame's
            // earlier entries are gone and no closing token is owed.
            below         <= 5'd0;
            below_data    <= 5'd0;
            written       <= 2'd0;
            level_late    <= {(FIFO_ADDR + 1){1'b0}};
            fifo_wr_en    <= 1'b0;
            live          <= 1'b0;
            started       <= 1'b0;
            token_pending <= 1'b0;
        end else begin
            fifo_wr_en <= 1'b0;
            written    <= {written[0], fifo_wr_en};
            level_late <= fifo_wr_level;
            below      <= room_now;
            below_data <= room_now & {5{~scan_running & ~(bus_valid & bus_write & scan_request_word)}};

            // The data register loads every cycle and only fifo_wr_en writes
            // it, which keeps the frame decisions off its 36 enables. No data
            // entry is due while a token waits.
            fifo_wr_data <= token_pending ? {(token_abort ? KIND_ABORT : KIND_END), 34'd0}
                                          : data_entry;

            if (frame_open) begin
                live    <= accept_now & ~(bus_valid & bus_write & scan_request_word);
                started <= 1'b0;
            end else if (data_due) begin
                if (data_room) begin
                    fifo_wr_en   <= 1'b1;
                    started      <= 1'b1;
                end else begin
                    live <= 1'b0;
                    if (started) begin
                        token_pending <= 1'b1;
                        token_abort   <= 1'b1;
                    end
                end
            end else if (live & (frame_bad | trail_good | hunt_wait)) begin
                live          <= 1'b0;
                token_pending <= started | ~hunt_wait;
                token_abort   <= ~trail_good;
            end

            if (token_push) begin
                fifo_wr_en    <= 1'b1;
                token_pending <= 1'b0;
            end
        end
    end

    // REGISTERS
    reg  [31:0] frames_passed = 32'd0;
    reg  [31:0] frames_aborted = 32'd0;
    reg  [31:0] crc_failures = 32'd0;
    reg  [31:0] spacing_drops = 32'd0;
    reg  [31:0] lock_losses = 32'd0;
    reg  [31:0] relock_cycles = 32'd0;
    reg         relocking = 1'b0;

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
    wire known_addr = (bus_addr[19:6] == 14'd0)
                      & ((bus_addr[5:3] == 3'b000 & bus_addr[2:0] <= 3'd6)
                         | (bus_addr[5:3] == 3'b010 & bus_addr[2:0] <= 3'd5)
                         | (bus_addr[5] & bus_addr[2:0] <= 3'd4));

    // INPUT DELAY
    // Each pair's DELAYF is stepped one tap at a time towards its goal, the
    // target or, while a scan runs, the tap the scan asks for. The goal is
    // registered, so it follows a write or the scan a cycle later. DIRECTION is
    // set first, then MOVE is pulsed for one cycle and held low for at least
    // seven more. The step takes effect on the falling edge of MOVE, which is
    // when the applied value follows. LOADN comes straight from the reset, so
    // the line returns to DELAY_TAPS even while the forwarded clock is stopped.
    localparam [6:0] TAPS_AFTER_RESET = DELAY_TAPS;

    // The targets have no reset: they hold through a clk_rx reset and the
    // pairs step back to them afterwards.
    reg  [27:0] tap_target = {4{TAPS_AFTER_RESET}};    // 7 bits per pair
    reg  [27:0] tap_applied = {4{TAPS_AFTER_RESET}};
    reg  [27:0] tap_goal = {4{TAPS_AFTER_RESET}};
    reg  [11:0] tap_wait = 12'd0;          // cycles still to hold MOVE low, 3 bits per pair
    wire [3:0]  at_goal;
    reg         settling = 1'b0;           // after a reset, until every pair is at its target

    assign phy_delay_loadn = {4{~rst_rx}};

    function [31:0] tap_status(input integer index);
        tap_status = {9'd0, tap_target[7 * index +: 7], 7'd0,
                      tap_target[7 * index +: 7] != tap_applied[7 * index +: 7], 1'b0,
                      tap_applied[7 * index +: 7]};
    endfunction

    genvar tap_pair;
    generate
        for (tap_pair = 0; tap_pair < 4; tap_pair = tap_pair + 1) begin : taps
            wire [6:0] goal    = tap_goal[7 * tap_pair +: 7];
            wire [6:0] applied = tap_applied[7 * tap_pair +: 7];
            wire [2:0] holding = tap_wait[3 * tap_pair +: 3];
            wire       lower   = (goal < applied);
            wire       moving  = phy_delay_move[tap_pair];
            wire       down    = phy_delay_direction[tap_pair];

            assign at_goal[tap_pair] = (goal == applied);

            // At the end of a scan the goal holds the centre of an accepted
            // pair and the target of any other, and becomes the target.
            always @(posedge clk_rx) begin
                if (~scan_hold | scan_load[tap_pair])
                    tap_goal[7 * tap_pair +: 7] <=
                        (scan_steer | (scan_load[tap_pair] & scan_load_centre)) ? scan_value
                                                                               : tap_target[7 * tap_pair +: 7];

                if (~rst_rx & bus_valid & bus_write & ~scan_running & (bus_addr == 20'h00001 + tap_pair))
                    tap_target[7 * tap_pair +: 7] <= bus_wdata[6:0];
                else if (~rst_rx & scan_finish)
                    tap_target[7 * tap_pair +: 7] <= goal;
            end

            always @(posedge clk_rx) begin
                if (rst_rx) begin
                    tap_applied[7 * tap_pair +: 7] <= TAPS_AFTER_RESET;
                    tap_wait[3 * tap_pair +: 3]    <= 3'd0;
                    phy_delay_move[tap_pair]       <= 1'b0;
                    phy_delay_direction[tap_pair]  <= 1'b0;
                end else begin
                    phy_delay_move[tap_pair] <= 1'b0;
                    if (moving)
                        tap_applied[7 * tap_pair +: 7] <= down ? applied - 7'd1 : applied + 7'd1;

                    if (holding != 3'd0) begin
                        tap_wait[3 * tap_pair +: 3] <= holding - 3'd1;
                    end else if ((goal != applied) & ~scan_pause
                                 & ~(bus_valid & bus_write & scan_request_word)) begin
                        if (down == lower) begin
                            phy_delay_move[tap_pair]    <= 1'b1;
                            tap_wait[3 * tap_pair +: 3] <= 3'd7;
                        end else begin
                            phy_delay_direction[tap_pair] <= lower;
                        end
                    end
                end
            end
        end
    endgenerate

    // HUNT HOLD
    always @(posedge clk_rx) begin
        delay_reached <= &at_goal & ~|phy_delay_move;

        if (rst_rx)
            settling <= 1'b1;
        else if (delay_reached)
            settling <= 1'b0;

        hunt_wait <= scan_running | (settling & ~delay_reached);
    end

    // EYE SCAN
    wire        scan_map_address;          // a read there waits for its walk
    wire        scan_read_done;
    wire [31:0] scan_read_data;

    link_rx_scan scan (
        .clk_rx(clk_rx), .rst_rx(rst_rx),
        .match({match[51:48], match[35:32], match[19:16], match[3:0]}),
        .delay_reached(delay_reached),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .map_address(scan_map_address), .read_done(scan_read_done),
        .read_data(scan_read_data),
        .request_word(scan_request_word), .running(scan_running), .steer(scan_steer), .hold(scan_hold),
        .pause(scan_pause), .value(scan_value), .load(scan_load), .load_centre(scan_load_centre),
        .finish(scan_finish));

    // Events are registered once before they count, which keeps the
    // counter enables off the lock and frame decisions.
    reg passed_event = 1'b0, aborted_event = 1'b0, crc_event = 1'b0;
    reg spacing_event = 1'b0, loss_event = 1'b0, relock_event = 1'b0;

    always @(posedge clk_rx) begin
        if (rst_rx) begin
            passed_event   <= 1'b0;
            aborted_event  <= 1'b0;
            crc_event      <= 1'b0;
            spacing_event  <= 1'b0;
            loss_event     <= 1'b0;
            relock_event   <= 1'b0;
            frames_passed  <= 32'd0;
            frames_aborted <= 32'd0;
            crc_failures   <= 32'd0;
            spacing_drops  <= 32'd0;
            lock_losses    <= 32'd0;
            relock_cycles  <= 32'd0;
            relocking      <= 1'b0;
            bus_ready      <= 1'b0;
            bus_status     <= 2'd0;
        end else begin
            passed_event  <= count_passed;
            aborted_event <= count_aborted;
            crc_event     <= crc_failure;
            spacing_event <= too_early;
            loss_event    <= lose_lock;
            relock_event  <= hunt_lock & (state == S_HUNT);

            frames_passed  <= bump(frames_passed, write & (bus_addr == 20'h00010), passed_event);
            frames_aborted <= bump(frames_aborted, write & (bus_addr == 20'h00011), aborted_event);
            crc_failures   <= bump(crc_failures, write & (bus_addr == 20'h00012), crc_event);
            spacing_drops  <= bump(spacing_drops, write & (bus_addr == 20'h00013), spacing_event);
            lock_losses    <= bump(lock_losses, write & (bus_addr == 20'h00014), loss_event);

            if (loss_event)
                relocking <= 1'b1;
            else if (relock_event)
                relocking <= 1'b0;

            if (loss_event)
                relock_cycles <= 32'd1;
            else
                relock_cycles <= bump(relock_cycles, write & (bus_addr == 20'h00015),
                                      relocking & ~relock_event);

            bus_ready  <= (bus_valid & ~(~bus_write & scan_map_address & ~scan_running))
                          | scan_read_done;
            bus_status <= known_addr ? 2'd0 : 2'd2;
        end
    end

    // READ DATA
    always @(posedge clk_rx) begin
        case (bus_addr)
            20'h00000: bus_rdata <= {16'd0, align[15:14], align[11:10], align[7:6], align[3:2],
                                     align[5:4], align[1:0], 3'd0, rx_lock};
            20'h00001: bus_rdata <= tap_status(0);
            20'h00002: bus_rdata <= tap_status(1);
            20'h00003: bus_rdata <= tap_status(2);
            20'h00004: bus_rdata <= tap_status(3);
            20'h00010: bus_rdata <= frames_passed;
            20'h00011: bus_rdata <= frames_aborted;
            20'h00012: bus_rdata <= crc_failures;
            20'h00013: bus_rdata <= spacing_drops;
            20'h00014: bus_rdata <= lock_losses;
            20'h00015: bus_rdata <= relock_cycles;
            default:   bus_rdata <= scan_read_data;
        endcase
    end

endmodule

// The scan sits in this file so that every file list that names the receiver
// also builds it.
/* verilator lint_off DECLFILENAME */
module link_rx_scan (
/* verilator lint_on DECLFILENAME */
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire [15:0] match,              // newest four pattern flags, bits 4p + 3 to 4p
    input  wire        delay_reached,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        map_address,
    output reg         read_done = 1'b0,
    output wire [31:0] read_data,

    output wire        request_word,
    output reg         running = 1'b0,
    output wire        steer,
    output wire        hold,
    output wire        pause,
    output wire [6:0]  value,
    output wire [3:0]  load,
    output wire        load_centre,
    output wire        finish
);

    localparam [2:0] PHASE_IDLE    = 3'd0;
    localparam [2:0] PHASE_DESCENT = 3'd1;
    localparam [2:0] PHASE_UP      = 3'd2;
    localparam [2:0] PHASE_DOWN    = 3'd3;
    localparam [2:0] PHASE_RESULT  = 3'd4;
    localparam [2:0] PHASE_RETURN  = 3'd5;
    localparam [2:0] PHASE_FINISH  = 3'd6;

    localparam [1:0] OUTCOME_ACCEPTED = 2'd0;
    localparam [1:0] OUTCOME_NO_PASS  = 2'd1;
    localparam [1:0] OUTCOME_NO_EDGE  = 2'd2;
    localparam [1:0] OUTCOME_MARGIN   = 2'd3;

    localparam [1:0] RUN_NONE       = 2'd0;
    localparam [1:0] RUN_BOUNDED    = 2'd1;
    localparam [1:0] RUN_TRANSITION = 2'd2;

    localparam [6:0] HALF_UNIT = 7'd42;    // half a bit time in nominal taps

    reg  [2:0]  phase = PHASE_IDLE;
    reg  [1:0]  goal_moved = 2'd0;        // first cycles of descent or return
    wire        sweeping  = (phase == PHASE_UP) | (phase == PHASE_DOWN);

    // The descent and the sweeps take phases 1 to 3, the centres and the
    // steps back phases 4 to 6.
    assign finish = (phase == PHASE_FINISH);
    assign steer  = running & ~phase[2];
    assign hold   = running & phase[2];
    assign pause  = (phase == PHASE_RESULT) | (goal_moved[0] & ~phase[2]);

    // CONTROL AND STATUS
    // G, the status and the results have no reset, because a clk_rx reset
    // must leave them readable.
    reg  [4:0]  groups = 5'd16;
    reg         done = 1'b0;
    reg         disturbed = 1'b0;
    reg         abandoned = 1'b0;
    reg  [15:0] scans = 16'd0;
    reg  [3:0]  pair_accepted = 4'hF;

    wire        control_address = (bus_addr == 20'h00005);
    wire [4:0]  groups_asked = bus_wdata[12:8];
    wire [4:0]  groups_taken = (groups_asked < 5'd2) ? 5'd2
                             : (groups_asked > 5'd18) ? 5'd18 : groups_asked;
    assign      request_word = control_address & bus_wdata[0];

    always @(posedge clk_rx) begin
        if (bus_valid & bus_write & control_address & ~running & ~rst_rx)
            groups <= groups_taken;

        if (rst_rx) begin
            if (running)
                abandoned <= 1'b1;
        end else if (bus_valid & bus_write & request_word & ~running) begin
            done      <= 1'b0;
            abandoned <= 1'b0;
        end else if (finish) begin
            done <= 1'b1;
            if (scans != 16'hFFFF)
                scans <= scans + 16'd1;
        end
    end

    // TAP TIMING
    // A judged tap is a step slot of 8 cycles, 12 cycles for the history to
    // refill at the new tap and G groups of 4 cycles. The flags are set a
    // cycle ahead from the count.
    reg  [6:0]  tap_cycle = 7'd0;
    reg  [6:0]  tap_before_end = 7'd82;   // 18 + 4 G
    reg         tap_end = 1'b0;
    reg         judging = 1'b0;
    reg         group_first = 1'b0;

    always @(posedge clk_rx) begin
        tap_end     <= (tap_cycle == tap_before_end);
        judging     <= (tap_cycle >= 7'd18) & (tap_cycle != tap_before_end) & ~tap_end;
        group_first <= (tap_cycle >= 7'd18) & (tap_cycle <= 7'd21);
    end

    // JUDGE
    // Each cycle brings the pattern flags of four new bit offsets, and the
    // same offsets come back four cycles later, one group on. A pair's 16
    // flags rotate by four, and the newest four are the AND over the groups
    // so far of those offsets. The last group ends a cycle before the tap.
    reg  [63:0] agree = 64'd0;
    wire [3:0]  pass;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : judge
            wire [15:0] offsets = agree[16 * pair +: 16];

            always @(posedge clk_rx)
                if (judging)
                    agree[16 * pair +: 16] <= {offsets[11:0], group_first ? match[4 * pair +: 4]
                                                              : offsets[15:12] & match[4 * pair +: 4]};

            assign pass[pair] = |offsets;
        end
    endgenerate

    // MEMORY
    // Words 0 to 127 hold tap t of the four pairs, the up sweep's result and
    // then that of both sweeps. Words 128 + 8p + j hold bits 4j + 3 to 4j of
    // the result word of pair p.
    reg  [3:0]  map [0:159];
    reg  [7:0]  read_address = 8'd0;
    reg  [3:0]  map_read = 4'd0;
    reg         result_writing = 1'b0;
    reg  [1:0]  result_pair = 2'd0;
    reg  [2:0]  result_nibble = 3'd0;
    reg  [31:0] result_word = 32'd0;

    // Writes are registered and land a cycle after the tap ends.
    reg         map_write = 1'b0;
    reg  [7:0]  write_address = 8'd0;
    reg  [3:0]  write_data = 4'd0;

    always @(posedge clk_rx) begin
        map_write     <= (sweeping & tap_end) | result_writing;
        write_address <= result_writing ? {3'b100, result_pair, result_nibble}
                                        : {1'b0, read_address[6:0]};
        write_data    <= result_writing ? result_word[4 * result_nibble +: 4]
                       : (phase == PHASE_DOWN) ? pass & map_read : pass;

        if (map_write)
            map[write_address] <= write_data;
        map_read <= map[read_address];
    end

    // EDGE AGREEMENT
    // The down sweep brings tap t of both sweeps, and the edges at t + 3 are
    // checked against those within 2 taps. Bit i of a history is tap t + i.
    // An edge at position p lies between taps p - 1 and p, and positions
    // outside 1 to 127 hold none.
    reg  [23:0] up_history = 24'd0;       // 6 taps per pair
    reg  [23:0] down_history = 24'd0;
    reg  [4:0]  edge_valid = 5'd0;        // positions t + 1 to t + 5
    reg  [1:0]  flush = 2'd0;
    wire [3:0]  mismatch;

    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : edges
            wire [5:0] up   = up_history[6 * pair +: 6];
            wire [5:0] down = down_history[6 * pair +: 6];
            wire [4:0] up_rise   = up[5:1] & ~up[4:0] & edge_valid;
            wire [4:0] up_fall   = ~up[5:1] & up[4:0] & edge_valid;
            wire [4:0] down_rise = down[5:1] & ~down[4:0] & edge_valid;
            wire [4:0] down_fall = ~down[5:1] & down[4:0] & edge_valid;

            assign mismatch[pair] = (up_rise[2] & ~|down_rise) | (up_fall[2] & ~|down_fall)
                                  | (down_rise[2] & ~|up_rise) | (down_fall[2] & ~|up_fall);
        end
    endgenerate

    // CENTRE
    // One pass per pair over the 128 words of the combined map. The tracker
    // closes a run when the result changes. It keeps the widest bounded
    // passing run, or while there is none the failing run inside the range.
    // The width compare is made a cycle ahead: a run that goes on is wider
    // next cycle if it is at least as long now, and a new run of one tap is
    // wider only while no bounded run has been chosen.
    reg  [1:0]  read_pair = 2'd0;         // pair of the word read
    reg         reading = 1'b0;
    reg         track_on = 1'b0;
    reg  [1:0]  track_pair = 2'd0;
    reg  [6:0]  track_tap = 7'd0;
    reg         track_first = 1'b0;       // track_tap is 0
    reg         track_last = 1'b0;        // track_tap is 127
    reg  [6:0]  last_tap = 7'd0;
    reg         previous_pass = 1'b0;
    reg  [6:0]  run_start = 7'd0;
    reg  [6:0]  run_length = 7'd0;
    reg         any_pass = 1'b0;
    reg  [1:0]  chosen = RUN_NONE;
    reg  [6:0]  chosen_start = 7'd0;
    reg  [6:0]  chosen_end = 7'd0;
    reg  [6:0]  chosen_length = 7'd0;
    reg         chosen_fits = 1'b0;       // bounded: 15 taps or more. Transition: 69 or fewer

    reg         run_inside = 1'b0;        // the run does not start at tap 0
    reg         run_wider = 1'b0;         // the run is longer than the chosen one
    wire        track_bit = map_read[track_pair];
    wire        track_close = ~track_first & (track_bit != previous_pass);
    wire        bounded_now = track_close & previous_pass & run_inside & run_wider;

    always @(posedge clk_rx) begin
        if (track_on) begin
            previous_pass <= track_bit;
            last_tap      <= track_tap;
            if (track_first) begin
                run_start     <= 7'd0;
                run_inside    <= 1'b0;
                run_length    <= 7'd1;
                any_pass      <= track_bit;
                chosen        <= RUN_NONE;
                chosen_start  <= 7'd0;
                chosen_end    <= 7'd0;
                chosen_length <= 7'd0;
            end else if (track_close) begin
                run_start  <= track_tap;
                run_inside <= 1'b1;
                run_length <= 7'd1;
                any_pass   <= any_pass | track_bit;
                if (bounded_now) begin
                    chosen        <= RUN_BOUNDED;
                    chosen_start  <= run_start;
                    chosen_end    <= last_tap;
                    chosen_length <= run_length;
                    chosen_fits   <= (run_length >= 7'd15);
                end
                if (~previous_pass & run_inside & (chosen != RUN_BOUNDED)) begin
                    chosen            <= RUN_TRANSITION;
                    chosen_start      <= run_start;
                    chosen_end        <= last_tap;
                    chosen_fits       <= (run_length <= 7'd69);
                end
            end else begin
                run_length <= run_length + 7'd1;
            end

            if (track_first | track_close)
                run_wider <= ~bounded_now & (chosen_length == 7'd0);
            else
                run_wider <= (run_length >= chosen_length);
        end
    end

    // The choice is taken in the cycle after tap 127, while the tracker
    // already reads tap 0 of the next pair. The sum of the run's ends is
    // registered, the point formed a cycle later, and the word written in
    // the eight cycles after that.
    reg         decide = 1'b0;
    reg  [1:0]  decide_pair = 2'd0;
    reg         settle = 1'b0;
    reg         conclude = 1'b0;
    reg  [1:0]  choice_pair = 2'd0;
    reg         choice_any = 1'b0;
    reg  [1:0]  choice_run = RUN_NONE;
    reg  [6:0]  choice_start = 7'd0;
    reg  [6:0]  choice_end = 7'd0;
    reg         choice_fits = 1'b0;
    reg         results_ready = 1'b0;

    always @(posedge clk_rx) begin
        decide      <= track_on & track_last;
        decide_pair <= track_pair;
        settle      <= decide;
        conclude    <= settle;
        if (decide) begin
            choice_pair       <= decide_pair;
            choice_any        <= any_pass;
            choice_run        <= chosen;
            choice_start      <= chosen_start;
            choice_end        <= chosen_end;
            choice_fits       <= chosen_fits;
        end
    end

    // The transition's point goes below it when the passing run there is the
    // longer, which is when the run's two ends add up to 128 or more. A
    // middle between two taps is taken on the far side from the point, so
    // below it is the ceiling. Either way a run of 69 taps or fewer keeps 7
    // passing taps around the point.
    wire [7:0]  choice_sum = {1'b0, choice_start} + {1'b0, choice_end};
    wire        transition = (choice_run == RUN_TRANSITION);
    wire        below = choice_sum[7];
    reg  [6:0]  middle = 7'd0;
    reg         middle_below = 1'b0;

    always @(posedge clk_rx)
        if (settle) begin
            middle       <= choice_sum[7:1] + {6'd0, transition & below & choice_sum[0]};
            middle_below <= below;
        end

    wire [6:0]  shift = transition ? (middle_below ? 7'd0 - HALF_UNIT : HALF_UNIT) : 7'd0;
    wire [6:0]  point = middle + shift;
    wire [1:0]  outcome = ~choice_any                ? OUTCOME_NO_PASS
                        : (choice_run == RUN_NONE)   ? OUTCOME_NO_EDGE
                        : choice_fits                ? OUTCOME_ACCEPTED : OUTCOME_MARGIN;

    // Each pair's goal is loaded from the result word in the cycle after
    // its choice, and the pause keeps it at tap 0 until the steps back.
    reg         result_first = 1'b0;

    always @(posedge clk_rx)
        result_first <= conclude;

    assign load        = {4{result_first}} & (4'd1 << result_pair);
    assign load_centre = pair_accepted[result_pair] & ~disturbed;

    always @(posedge clk_rx) begin
        if (bus_valid & bus_write & request_word & ~running & ~rst_rx)
            pair_accepted <= 4'hF;

        if (conclude) begin
            result_word <= {3'd0, transition, 2'd0, outcome, 1'b0, point, 1'b0, choice_end,
                            1'b0, choice_start};
            pair_accepted[choice_pair]     <= (outcome == OUTCOME_ACCEPTED);
            result_pair    <= choice_pair;
            result_nibble  <= 3'd0;
            result_writing <= ~rst_rx;
        end else if (result_writing) begin
            result_nibble  <= result_nibble + 3'd1;
            result_writing <= (result_nibble != 3'd7);
        end
    end

    // SEQUENCE
    // Descent, up sweep, down sweep, centres, then the steps back. The pairs
    // follow the scan through the receiver's own stepping, so a pair still
    // holding MOVE low from a host step keeps its seven cycles. The read
    // address is also the tap of the sweeps, so the down sweep reads the up
    // sweep's result of its own tap.
    reg         walking = 1'b0;
    reg         walk_shift = 1'b0;        // map_read holds a bit of the word
    reg         walk_result = 1'b0;       // a result word, four bits a word
    reg  [1:0]  walk_bit = 2'd0;
    reg  [1:0]  bit_taken = 2'd0;
    reg  [31:0] map_word = 32'd0;
    integer     index;

    wire [7:0]  address_next = read_address + ((phase == PHASE_DOWN) ? 8'hFF : 8'h01);
    wire        walk_last = walk_result ? (read_address[2:0] == 3'd7) & (walk_bit == 2'd3)
                                        : (read_address[4:0] == 5'd31);

    assign map_address = (bus_addr[19:5] == 15'd1) & (bus_addr[2:0] <= 3'd4);
    assign value = steer ? read_address[6:0] : result_word[22:16];

    // The read address holds still through a tap, so its ends are flagged
    // from the cycle after it moves.
    reg         at_top = 1'b0;
    reg         at_bottom = 1'b0;

    always @(posedge clk_rx) begin
        at_top    <= (read_address[6:0] == 7'd127);
        at_bottom <= (read_address[6:0] == 7'd0);
    end

    always @(posedge clk_rx) begin
        bit_taken  <= walk_bit;
        walk_shift <= walking;
        if (walk_shift)
            map_word <= {map_read[bit_taken], map_word[31:1]};
    end

    // The receiver registers the goals and delay_reached, so in the first
    // two cycles of the descent and of the return it still shows the old goals.
    always @(posedge clk_rx) begin
        track_on   <= 1'b0;
        goal_moved <= {goal_moved[0], 1'b0};
        read_done  <= walk_shift & ~walking & ~rst_rx;

        if (rst_rx) begin
            phase         <= PHASE_IDLE;
            running       <= 1'b0;
            tap_cycle     <= 7'd0;
            walking       <= 1'b0;
            results_ready <= 1'b0;
            reading       <= 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (bus_valid & bus_write & request_word) begin
                        phase          <= PHASE_DESCENT;
                        walking        <= 1'b0;
                        goal_moved     <= 2'b11;
                        running        <= 1'b1;
                        read_address   <= 8'd0;
                        tap_cycle      <= 7'd0;
                        tap_before_end <= {groups_taken + 5'd4, 2'b10};
                        disturbed      <= 1'b0;
                        up_history     <= 24'd0;
                        down_history   <= 24'd0;
                        edge_valid     <= 5'd0;

                    // Reads of the memory walk the 32 bits of their word.
                    end else if (bus_valid & ~bus_write & map_address) begin
                        walking      <= 1'b1;
                        walk_result  <= bus_addr[2];
                        walk_bit     <= bus_addr[2] ? 2'd0 : bus_addr[4:3];
                        read_address <= bus_addr[2] ? {3'b100, bus_addr[4:3], 3'd0}
                                                    : {1'b0, bus_addr[1:0], 5'd0};
                    end else if (walking) begin
                        walking <= ~walk_last;
                        if (walk_result)
                            walk_bit <= walk_bit + 2'd1;
                        if (~walk_result | (walk_bit == 2'd3))
                            read_address <= address_next;
                    end
                end

                PHASE_DESCENT:
                    if (delay_reached & ~goal_moved[1])
                        phase <= PHASE_UP;

                PHASE_UP, PHASE_DOWN: begin
                    tap_cycle <= tap_end ? 7'd0 : tap_cycle + 7'd1;

                    if (tap_end & (phase == PHASE_DOWN)) begin
                        for (index = 0; index < 4; index = index + 1) begin
                            up_history[6 * index +: 6]   <= {up_history[6 * index +: 5], map_read[index]};
                            down_history[6 * index +: 6] <= {down_history[6 * index +: 5], pass[index]};
                        end
                        edge_valid <= {edge_valid[3:0], ~at_top};
                    end

                    if (tap_end) begin
                        if ((phase == PHASE_UP) ? at_top : at_bottom) begin
                            phase <= (phase == PHASE_UP) ? PHASE_DOWN : PHASE_RESULT;
                            if (phase == PHASE_DOWN) begin
                                flush     <= 2'd2;
                                read_pair <= 2'd0;
                            end
                        end else begin
                            read_address <= {1'b0, address_next[6:0]};
                        end
                    end
                end

                PHASE_RESULT: begin
                    // Positions 2 and 1 are still to be checked after tap 0.
                    // The map's word 0 lands in the first cycle, so the
                    // reading starts in the second.
                    if (flush != 2'd0) begin
                        flush   <= flush - 2'd1;
                        reading <= (flush == 2'd1);
                        for (index = 0; index < 4; index = index + 1) begin
                            up_history[6 * index +: 6]   <= {up_history[6 * index +: 5], 1'b0};
                            down_history[6 * index +: 6] <= {down_history[6 * index +: 5], 1'b0};
                        end
                        edge_valid <= {edge_valid[3:0], 1'b0};
                    end

                    if (reading) begin
                        read_address <= {1'b0, address_next[6:0]};
                        track_on     <= 1'b1;
                        track_pair   <= read_pair;
                        track_tap    <= read_address[6:0];
                        track_first  <= (read_address[6:0] == 7'd0);
                        track_last   <= (read_address[6:0] == 7'd127);
                        if (read_address[6:0] == 7'd127) begin
                            read_pair <= read_pair + 2'd1;
                            reading   <= (read_pair != 2'd3);
                        end
                    end

                    if (conclude & (choice_pair == 2'd3))
                        results_ready <= 1'b1;

                    if (results_ready) begin
                        results_ready <= 1'b0;
                        phase         <= PHASE_RETURN;
                        goal_moved    <= 2'b11;
                    end
                end

                // The last result word is still being written for a few
                // cycles, and bit 0 of the status stays set until it is in.
                PHASE_RETURN:
                    if (delay_reached & ~goal_moved[1] & ~result_writing)
                        phase <= PHASE_FINISH;

                default: begin
                    phase   <= PHASE_IDLE;
                    running <= 1'b0;
                end
            endcase
        end

        if (((phase == PHASE_DOWN) | (phase == PHASE_RESULT)) & ~rst_rx)
            disturbed <= disturbed | |mismatch;
    end

    // READ DATA
    // Zero outside the scan's own offsets, so that the receiver can take it
    // as the default of its read mux.
    wire        read_low = (bus_addr[19:3] == 17'd0) & (bus_addr[2:0] == 3'd5 | bus_addr[2:0] == 3'd6);
    wire        read_high = (bus_addr[19:5] == 15'd1);

    assign read_data = read_high ? map_word
                     : ~read_low ? 32'd0
                     : bus_addr[0] ? {19'd0, groups, 7'd0, running}
                     : {scans, 8'd0, ~pair_accepted, abandoned, disturbed, done, running};

endmodule

`default_nettype wire
