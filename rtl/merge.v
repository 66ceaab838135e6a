// Pairs the halves of each symbol from the two receive FIFOs.
`timescale 1ns / 1ps
`default_nettype none

module merge (
    input  wire        clk_dp,
    input  wire        rst_dp,

    /* verilator lint_off UNUSEDSIGNAL */ // entry bits 33:32 are always zero
    input  wire [35:0] rxa_data,
    input  wire        rxa_empty,
    input  wire        rxa_hold,
    output wire        rxa_rd,
    input  wire [35:0] rxb_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        rxb_empty,
    input  wire        rxb_hold,
    output wire        rxb_rd,

    input  wire        cov_ready,
    input  wire        proj_ready,
    input  wire        sched_ready,
    input  wire        stream_enable,
    input  wire [15:0] merge_timeout,
    output wire [5:0]  config_user,
    /* verilator lint_off UNUSEDSIGNAL */ // config bits 3:1 are not defined
    input  wire [15:0] config_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         merge_start = 1'b0,
    output reg  [5:0]  merge_user = 6'd0,
    output reg  [15:0] merge_symbol = 16'd0,
    output reg  [3:0]  merge_sequence = 4'd0,
    output reg  [7:0]  merge_warmup = 8'd0,
    output reg         merge_valid = 1'b0,
    output reg  [9:0]  merge_tone = 10'd0,
    output reg  [3:0]  merge_antenna = 4'd0,
    output reg  [15:0] merge_a_re = 16'd0,
    output reg  [15:0] merge_a_im = 16'd0,
    output reg  [15:0] merge_b_re = 16'd0,
    output reg  [15:0] merge_b_im = 16'd0,
    output reg         merge_end = 1'b0,
    output reg         merge_abort = 1'b0,

    output reg         count_failed = 1'b0,    // a half ended badly or its link went into hold
    output reg         count_unpaired = 1'b0,  // a half dropped without a partner
    output reg         count_stalled = 1'b0,
    output reg         count_disabled = 1'b0
);

    localparam HUNT  = 2'd0;
    localparam DRAIN = 2'd1;
    localparam OPEN  = 2'd2;

    localparam KIND_SAMPLE = 2'd0;
    localparam KIND_START  = 2'd1;
    localparam KIND_END    = 2'd2;
    localparam KIND_ABORT  = 2'd3;

    // A start held this long is dropped. The receive FIFOs fill at 0.476
    // entries a cycle meanwhile, and the catch-up run after the release
    // must stay inside the 240 pairs the projection lanes absorb.
    localparam HOLD_LIMIT  = 256;

    // FETCH STAGES
    // Each link's FIFO head goes through a two-entry queue in fabric into a
    // front register, which carries the entry kind decoded as one flag each.
    // The merge decides on the front register instead of the block RAM
    // output. The queue takes a word whenever it has room by its registered
    // count, so the pop decision never reaches the RAM, and the RAM output
    // goes into the queue through no logic. The FIFO hold is delayed with the
    // data and flushes the stage.
    reg         front_a_valid = 1'b0;
    reg  [3:0]  front_a_kind = 4'd0;    // abort, end, start, sample; zero when empty
    reg  [31:0] front_a_data = 32'd0;
    reg  [33:0] queue_a_0 = 34'd0;
    reg  [33:0] queue_a_1 = 34'd0;
    reg         queue_a_write = 1'b0;
    reg         queue_a_read = 1'b0;
    reg  [1:0]  queue_a_count = 2'd0;
    reg         hold_a = 1'b0;

    reg         front_b_valid = 1'b0;
    reg  [3:0]  front_b_kind = 4'd0;
    reg  [31:0] front_b_data = 32'd0;
    reg  [33:0] queue_b_0 = 34'd0;
    reg  [33:0] queue_b_1 = 34'd0;
    reg         queue_b_write = 1'b0;
    reg         queue_b_read = 1'b0;
    reg  [1:0]  queue_b_count = 2'd0;
    reg         hold_b = 1'b0;

    wire pop_a, pop_b;

    wire        take_a = ~rxa_empty & ~queue_a_count[1];
    wire        free_a = ~front_a_valid | pop_a;
    wire        move_a = free_a & (queue_a_count != 2'd0);
    wire [33:0] next_a = queue_a_read ? queue_a_1 : queue_a_0;

    wire        take_b = ~rxb_empty & ~queue_b_count[1];
    wire        free_b = ~front_b_valid | pop_b;
    wire        move_b = free_b & (queue_b_count != 2'd0);
    wire [33:0] next_b = queue_b_read ? queue_b_1 : queue_b_0;

    assign rxa_rd = take_a & ~rst_dp;
    assign rxb_rd = take_b & ~rst_dp;

    always @(posedge clk_dp) begin
        hold_a <= rxa_hold;
        if (take_a & ~queue_a_write)
            queue_a_0 <= {rxa_data[35:34], rxa_data[31:0]};
        if (take_a & queue_a_write)
            queue_a_1 <= {rxa_data[35:34], rxa_data[31:0]};
        if (free_a)
            front_a_data <= next_a[31:0];

        if (rst_dp | rxa_hold) begin
            front_a_valid <= 1'b0;
            front_a_kind  <= 4'd0;
            queue_a_write <= 1'b0;
            queue_a_read  <= 1'b0;
            queue_a_count <= 2'd0;
        end else begin
            if (free_a) begin
                front_a_valid <= move_a;
                front_a_kind  <= move_a ? 4'b0001 << next_a[33:32] : 4'd0;
            end
            queue_a_write <= queue_a_write ^ take_a;
            queue_a_read  <= queue_a_read ^ move_a;
            queue_a_count <= queue_a_count + {1'b0, take_a} - {1'b0, move_a};
        end
    end

    always @(posedge clk_dp) begin
        hold_b <= rxb_hold;
        if (take_b & ~queue_b_write)
            queue_b_0 <= {rxb_data[35:34], rxb_data[31:0]};
        if (take_b & queue_b_write)
            queue_b_1 <= {rxb_data[35:34], rxb_data[31:0]};
        if (free_b)
            front_b_data <= next_b[31:0];

        if (rst_dp | rxb_hold) begin
            front_b_valid <= 1'b0;
            front_b_kind  <= 4'd0;
            queue_b_write <= 1'b0;
            queue_b_read  <= 1'b0;
            queue_b_count <= 2'd0;
        end else begin
            if (free_b) begin
                front_b_valid <= move_b;
                front_b_kind  <= move_b ? 4'b0001 << next_b[33:32] : 4'd0;
            end
            queue_b_write <= queue_b_write ^ take_b;
            queue_b_read  <= queue_b_read ^ move_b;
            queue_b_count <= queue_b_count + {1'b0, take_b} - {1'b0, move_b};
        end
    end

    // HEAD DECODE
    wire a_has    = front_a_valid;
    wire a_sample = front_a_kind[KIND_SAMPLE];
    wire a_start  = front_a_kind[KIND_START];
    wire a_end    = front_a_kind[KIND_END];
    wire a_abort  = front_a_kind[KIND_ABORT];
    wire a_close  = a_end | a_abort;

    wire b_has    = front_b_valid;
    wire b_sample = front_b_kind[KIND_SAMPLE];
    wire b_start  = front_b_kind[KIND_START];
    wire b_end    = front_b_kind[KIND_END];
    wire b_abort  = front_b_kind[KIND_ABORT];
    wire b_close  = b_end | b_abort;

    // LINK STATE
    reg  [1:0]  mode_a = HUNT;
    reg  [1:0]  mode_b = HUNT;
    reg  [1:0]  starts_a = 2'd0;        // START words a drain may still take
    reg  [1:0]  starts_b = 2'd0;
    reg         header_a = 1'b0;        // second START word still expected
    reg         header_b = 1'b0;
    reg         waiting_a = 1'b0;       // START in HUNT at the head since the last cycle
    reg         waiting_b = 1'b0;
    reg  [15:0] timer_a = 16'd0;
    reg  [15:0] timer_b = 16'd0;
    reg  [15:0] stall = 16'd0;
    reg         timer_a_over = 1'b0;    // timer_a >= merge_timeout
    reg         timer_b_over = 1'b0;
    reg         stall_over = 1'b0;
    reg  [8:0]  held_cycles = 9'd0;     // cycles both halves waited with go low
    reg         held_last = 1'b0;       // held_cycles = HOLD_LIMIT - 1
    reg         expired = 1'b0;         // held start dropped in this cycle
    reg  [12:0] config_held = 13'd0;     // warm-up, sequence, enable
    reg  [9:0]  tone = 10'd0;
    reg  [3:0]  antenna = 4'd0;

    // The user's config is looked up from the head of link A and used one
    // cycle later, which is safe because a START in HUNT is never popped.
    assign config_user = front_a_data[21:16];

    // Both heads are compared a cycle ahead. A pair is only decided on STARTs
    // that have waited at both heads since the last cycle, so the compare
    // always sees the entries it decides on.
    reg same_symbol = 1'b0;
    reg a_is_older = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */ // only the sign of the distance is used
    wire [15:0] symbol_distance = front_a_data[15:0] - front_b_data[15:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        same_symbol <= (front_a_data[15:0] == front_b_data[15:0]);
        a_is_older  <= symbol_distance[15];
    end

    // PAIRING
    wire        hunt_a = (mode_a == HUNT);
    wire        hunt_b = (mode_b == HUNT);
    wire        ready_a = waiting_a;
    wire        ready_b = waiting_b;
    wire        both_ready = ready_a & ready_b;
    wire        enabled = stream_enable & config_held[0];
    wire        go = both_ready & same_symbol & enabled & cov_ready & proj_ready & sched_ready;
    wire        refuse = both_ready & same_symbol & ~enabled;
    wire        older_a = both_ready & ~same_symbol & a_is_older;
    wire        older_b = both_ready & ~same_symbol & ~a_is_older;
    wire        lonely_a = ready_a & ~b_start & timer_a_over;
    wire        lonely_b = ready_b & ~a_start & timer_b_over;
    wire        held = both_ready & same_symbol & enabled & ~go;
    wire        expiring = held & held_last;
    wire        drop_a = refuse | older_a | lonely_a | expired;
    wire        drop_b = refuse | older_b | lonely_b | expired;

    // OPEN SYMBOL
    wire open         = (mode_a == OPEN);
    wire header_pop_a = open & header_a & a_start;
    wire header_pop_b = open & header_b & b_start;
    wire body         = open & ~header_a & ~header_b;
    wire lost         = open & (hold_a | hold_b);
    wire pair         = body & ~lost & a_sample & b_sample;
    wire both_end     = body & ~lost & a_end & b_end;
    wire broken       = body & ~lost & (a_abort | b_abort | a_start | b_start
                                        | (a_end & b_sample) | (a_sample & b_end));
    wire progress     = pair | both_end | header_pop_a | header_pop_b;
    wire stalled      = open & ~lost & ~broken & ~progress & stall_over;

    // POPS
    wire drain_pop_a = (mode_a == DRAIN) & a_has & ~(a_start & (starts_a == 2'd0));
    wire drain_pop_b = (mode_b == DRAIN) & b_has & ~(b_start & (starts_b == 2'd0));

    // pair | both_end | broken & close, written flat to keep the pop short
    wire body_pop_a = body & ~hold_a & ~hold_b & ((a_sample & b_sample) | (a_end & b_has) | a_abort);
    wire body_pop_b = body & ~hold_a & ~hold_b & ((a_sample & b_sample) | (b_end & a_has) | b_abort);

    assign pop_a = (hunt_a & a_has & ~a_start) | drain_pop_a | go | header_pop_a | body_pop_a;
    assign pop_b = (hunt_b & b_has & ~b_start) | drain_pop_b | go | header_pop_b | body_pop_b;

    // TIMERS
    // A timer passes the timeout when its next value reaches it, that is
    // when it already stands at the timeout less one. That compare is made
    // on registered values and its result registered, to keep a 16-bit
    // compare off the pairing decisions. A new timeout is seen two cycles
    // later.
    reg  [15:0] timeout_less = 16'hFFFF;
    reg         timeout_zero = 1'b0;

    always @(posedge clk_dp) begin
        timeout_less <= merge_timeout - 16'd1;
        timeout_zero <= (merge_timeout == 16'd0);
    end

    wire [15:0] timer_a_step = timer_a + {15'd0, timer_a != 16'hFFFF};
    wire [15:0] timer_b_step = timer_b + {15'd0, timer_b != 16'hFFFF};
    wire [15:0] stall_step   = stall + {15'd0, stall != 16'hFFFF};
    wire        timer_a_due  = timeout_zero | (timer_a >= timeout_less);
    wire        timer_b_due  = timeout_zero | (timer_b >= timeout_less);
    wire        stall_due    = timeout_zero | (stall >= timeout_less);

    // LINK A STATE
    always @(posedge clk_dp) begin
        if (rst_dp) begin
            mode_a    <= HUNT;
            starts_a  <= 2'd0;
            header_a  <= 1'b0;
            waiting_a <= 1'b0;
            timer_a   <= 16'd0;
            timer_a_over <= timeout_zero;
        end else begin
            waiting_a <= hunt_a & a_start & ~go & ~drop_a & ~rxa_hold & ~expiring;

            if (hunt_a & a_start & ~b_start) begin
                timer_a      <= timer_a_step;
                timer_a_over <= timer_a_due;
            end else begin
                timer_a      <= 16'd0;
                timer_a_over <= timeout_zero;
            end

            case (mode_a)
                HUNT: begin
                    if (go) begin
                        mode_a   <= OPEN;
                        header_a <= 1'b1;
                    end else if (drop_a) begin
                        mode_a   <= DRAIN;
                        starts_a <= 2'd2;
                    end
                end
                DRAIN: begin
                    if (hold_a) begin
                        mode_a <= HUNT;
                    end else if (a_has) begin
                        if (a_start) begin
                            if (starts_a == 2'd0)
                                mode_a <= HUNT;
                            else
                                starts_a <= starts_a - 2'd1;
                        end else if (a_sample) begin
                            starts_a <= 2'd0;
                        end else begin
                            mode_a <= HUNT;
                        end
                    end
                end
                default: begin
                    if (header_a & a_has)
                        header_a <= 1'b0;

                    if (lost | stalled | both_end) begin
                        mode_a <= HUNT;
                    end else if (broken) begin
                        if (a_close | a_start) begin
                            mode_a <= HUNT;
                        end else begin
                            mode_a   <= DRAIN;
                            starts_a <= 2'd0;
                        end
                    end
                end
            endcase
        end
    end

    // LINK B STATE
    always @(posedge clk_dp) begin
        if (rst_dp) begin
            mode_b    <= HUNT;
            starts_b  <= 2'd0;
            header_b  <= 1'b0;
            waiting_b <= 1'b0;
            timer_b   <= 16'd0;
            timer_b_over <= timeout_zero;
        end else begin
            waiting_b <= hunt_b & b_start & ~go & ~drop_b & ~rxb_hold & ~expiring;

            if (hunt_b & b_start & ~a_start) begin
                timer_b      <= timer_b_step;
                timer_b_over <= timer_b_due;
            end else begin
                timer_b      <= 16'd0;
                timer_b_over <= timeout_zero;
            end

            case (mode_b)
                HUNT: begin
                    if (go) begin
                        mode_b   <= OPEN;
                        header_b <= 1'b1;
                    end else if (drop_b) begin
                        mode_b   <= DRAIN;
                        starts_b <= 2'd2;
                    end
                end
                DRAIN: begin
                    if (hold_b) begin
                        mode_b <= HUNT;
                    end else if (b_has) begin
                        if (b_start) begin
                            if (starts_b == 2'd0)
                                mode_b <= HUNT;
                            else
                                starts_b <= starts_b - 2'd1;
                        end else if (b_sample) begin
                            starts_b <= 2'd0;
                        end else begin
                            mode_b <= HUNT;
                        end
                    end
                end
                default: begin
                    if (header_b & b_has)
                        header_b <= 1'b0;

                    if (lost | stalled | both_end) begin
                        mode_b <= HUNT;
                    end else if (broken) begin
                        if (b_close | b_start) begin
                            mode_b <= HUNT;
                        end else begin
                            mode_b   <= DRAIN;
                            starts_b <= 2'd0;
                        end
                    end
                end
            endcase
        end
    end

    // HELD START TIMER
    // The last held cycle clears both waiting flags, so go cannot rise in
    // the cycle in which the drop is made. The compare is registered one
    // cycle ahead and go gains no term.
    always @(posedge clk_dp) begin
        if (rst_dp || !held) begin
            held_cycles <= 9'd0;
            held_last   <= 1'b0;
        end else begin
            held_cycles <= held_cycles + 9'd1;
            held_last   <= (held_cycles == HOLD_LIMIT - 2);
        end
        expired <= ~rst_dp & expiring;
    end

    // STALL TIMER
    always @(posedge clk_dp) begin
        if (rst_dp || !open || progress) begin
            stall      <= 16'd0;
            stall_over <= timeout_zero;
        end else begin
            stall      <= stall_step;
            stall_over <= stall_due;
        end
    end

    // OUTPUT STREAM
    always @(posedge clk_dp) begin
        config_held <= {config_data[15:4], config_data[0]};

        if (rst_dp) begin
            merge_start    <= 1'b0;
            merge_valid    <= 1'b0;
            merge_end      <= 1'b0;
            merge_abort    <= 1'b0;
            count_failed   <= 1'b0;
            count_unpaired <= 1'b0;
            count_stalled  <= 1'b0;
            count_disabled <= 1'b0;
            tone           <= 10'd0;
            antenna        <= 4'd0;
        end else begin
            merge_start    <= go;
            merge_valid    <= pair;
            merge_end      <= both_end;
            merge_abort    <= lost | broken | stalled;
            count_failed   <= lost | broken | expired;
            count_unpaired <= older_a | older_b | lonely_a | lonely_b;
            count_stalled  <= stalled;
            count_disabled <= refuse;

            if (go) begin
                tone    <= 10'd0;
                antenna <= 4'd0;
            end else if (pair) begin
                antenna <= antenna + 4'd1;
                if (antenna == 4'd15)
                    tone <= tone + 10'd1;
            end
        end

        if (go) begin
            merge_user     <= front_a_data[21:16];
            merge_symbol   <= front_a_data[15:0];
            merge_sequence <= config_held[4:1];
            merge_warmup   <= config_held[12:5];
        end

        if (pair) begin
            merge_tone    <= tone;
            merge_antenna <= antenna;
            merge_a_re    <= front_a_data[31:16];
            merge_a_im    <= front_a_data[15:0];
            merge_b_re    <= front_b_data[31:16];
            merge_b_im    <= front_b_data[15:0];
        end
    end

endmodule

`default_nettype wire
