// Keeps the per-user state and sequences folds, updates and commits.
`timescale 1ns / 1ps
`default_nettype none

module sched (
    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        frame_sync,

    input  wire        merge_start,
    input  wire [5:0]  merge_user,
    input  wire [15:0] merge_symbol,
    input  wire [7:0]  merge_warmup,
    input  wire        merge_end,
    input  wire        merge_abort,
    input  wire        sym_end,
    output wire        sched_ready,

    input  wire        energy_valid,
    input  wire [5:0]  energy_user,
    input  wire [47:0] energy_total,
    input  wire [47:0] energy_residual,

    output reg  [5:0]  proj_user = 6'd0,
    output reg         proj_initial = 1'b1,
    output reg         proj_bypass = 1'b0,
    output reg  [15:0] proj_h2 = 16'd0,

    output reg         fold_start = 1'b0,
    output wire        fold_start_next,        // fold_start in the next cycle
    output reg  [5:0]  fold_user = 6'd0,
    output reg  [16:0] fold_lambda = 17'd0,
    output reg         fold_valid = 1'b0,
    output reg  [5:0]  fold_exponent = 6'd0,
    output reg  [16:0] fold_max_r = 17'd0,
    input  wire        fold_done,
    input  wire [5:0]  fold_new_exponent,
    input  wire [16:0] fold_new_max_r,

    output reg         copy_start = 1'b0,
    output reg  [5:0]  copy_user = 6'd0,
    input  wire        copy_valid,
    input  wire [9:0]  copy_addr,
    input  wire [35:0] copy_data,
    input  wire        copy_done,

    output reg         bcopy_start = 1'b0,
    output reg  [5:0]  bcopy_user = 6'd0,
    output reg         bcopy_initial = 1'b0,
    input  wire        bcopy_valid,
    input  wire [9:0]  bcopy_addr,
    input  wire [35:0] bcopy_data,
    input  wire        bcopy_done,

    output reg         upd_in_we = 1'b0,
    output reg  [9:0]  upd_in_addr = 10'd0,
    output reg  [35:0] upd_in_data = 36'd0,
    output reg         upd_in_commit = 1'b0,
    input  wire        upd_busy,
    input  wire        upd_result_ready,
    output reg         upd_result_release = 1'b0,

    output reg         commit_start = 1'b0,
    output reg  [5:0]  commit_user = 6'd0,
    output reg         commit_queue = 1'b0,
    output reg  [15:0] commit_h1 = 16'd0,
    output reg  [15:0] commit_h2 = 16'd0,
    input  wire        commit_done,
    input  wire [10:0] bqa_level,
    input  wire [10:0] bqb_level,

    input  wire [16:0] lambda,
    input  wire        user_access,
    input  wire        user_write,
    input  wire [5:0]  user_id,
    input  wire [2:0]  user_field,
    input  wire        user_reinit,
    input  wire        user_energy,            // energy block, word in user_field bits 1:0
    output reg         user_ack = 1'b0,
    output reg  [31:0] user_rdata = 32'd0,

    output reg         count_started = 1'b0,
    output reg         count_skipped = 1'b0,
    output reg         count_committed = 1'b0,
    output reg         count_queued = 1'b0,
    output reg         count_full = 1'b0,
    output reg         count_early = 1'b0,
    output reg         count_frame_sync = 1'b0
);

    localparam [31:0] EARLY_CYCLES = 32'd62500;     // 500 us at 125 MHz
    localparam [10:0] QUEUE_LIMIT = 11'd67;         // one basis frame

    // SYMBOL AND JOB REGISTERS
    reg        start_hold = 1'b0;      // no new symbol until the fold has taken the partial sums
    reg        start_hold_armed = 1'b0;
    reg [2:0]  start_hold_delay = 3'd0;
    reg [5:0]  symbol_user = 6'd0;
    reg [15:0] symbol_number = 16'd0;
    reg        fold_pending = 1'b0;
    reg [5:0]  fold_owner = 6'd0;
    reg [15:0] fold_symbol = 16'd0;
    reg [15:0] job_symbol = 16'd0;
    reg [5:0]  new_exponent = 6'd0;
    reg [16:0] new_max_r = 17'd0;
    reg        job_skip_count = 1'b0;
    reg        job_commit_count = 1'b0;

    // OPERATION REQUESTS
    reg         start_request = 1'b0;
    reg  [5:0]  start_user = 6'd0;
    reg  [7:0]  start_warmup = 8'd0;
    reg         job_request = 1'b0;
    reg  [2:0]  job_code = 3'd0;
    reg  [5:0]  job_user = 6'd0;
    reg         host_request = 1'b0;
    reg  [2:0]  host_code = 3'd0;

    // TIME BASE
    wire        frame_sync_level;
    reg         frame_sync_last = 1'b0;
    reg  [6:0]  prescale = 7'd0;
    reg  [15:0] period = 16'd0;
    reg  [31:0] cycle_time = 32'd0;
    wire        frame_sync_edge = frame_sync_level & ~frame_sync_last;

    cdc_sync #(.WIDTH(1)) sync_frame (.clk(clk_dp), .d(frame_sync), .q(frame_sync_level));

    always @(posedge clk_dp) begin
        if (rst_dp) begin
            frame_sync_last  <= 1'b0;
            prescale         <= 7'd0;
            period           <= 16'd0;
            cycle_time       <= 32'd0;
            count_frame_sync <= 1'b0;
        end else begin
            frame_sync_last  <= frame_sync_level;
            count_frame_sync <= frame_sync_edge;
            cycle_time       <= cycle_time + 32'd1;
            if (frame_sync_edge) begin
                prescale <= 7'd0;
                period   <= 16'd0;
            end else begin
                prescale <= prescale + 7'd1;
                if (prescale == 7'd127)
                    period <= period + 16'd1;
            end
        end
    end

    // USER STATE
    // Fields that a symbol start must see at once live in LUT RAM and are
    // changed by four-cycle read-modify-write operations, one at a time.
    localparam OP_START        = 3'd0;
    localparam OP_FOLD_BEGIN   = 3'd1;
    localparam OP_FOLD_END     = 3'd2;
    localparam OP_COMMIT_BEGIN = 3'd3;
    localparam OP_COMMIT_END   = 3'd4;
    localparam OP_REINIT       = 3'd5;
    localparam OP_READ         = 3'd6;

    (* ram_style = "distributed" *)
    reg  [57:0] user_state [0:63];   // reinit pending, updates, max_r, valid, initial, exponent, accepted
    integer     user_index;
    initial
        for (user_index = 0; user_index < 64; user_index = user_index + 1)
            user_state[user_index] = 58'd0;

    reg         op_read = 1'b0;
    reg         op_compute = 1'b0;
    reg         op_write = 1'b0;
    reg  [57:0] op_new_held = 58'd0;
    reg  [2:0]  op_code = 3'd0;
    reg  [5:0]  op_user = 6'd0;
    reg  [57:0] op_old = 58'd0;
    reg  [7:0]  op_warmup = 8'd0;
    reg         op_done = 1'b0;
    reg         held = 1'b0;                 // a fold or commit has cleared the valid bit
    reg  [5:0]  held_user = 6'd0;
    reg         reinit_hit = 1'b0;           // the held user restarted, its fold or commit ends invalid
    reg         commit_prior_valid = 1'b0;
    reg  [57:0] op_result = 58'd0;
    reg         start_answer = 1'b0;
    reg  [5:0]  start_user_q = 6'd0;
    reg         start_initial_q = 1'b0;
    reg  [15:0] start_count_q = 16'd0;
    reg  [7:0]  start_warmup_q = 8'd0;

    wire        op_busy = op_read | op_compute | op_write;
    wire        grant_start = ~op_busy & start_request;
    wire        grant_job = ~op_busy & ~start_request & job_request;
    wire        grant_host = ~op_busy & ~start_request & ~job_request & host_request;
    wire [5:0]  grant_user = start_request ? start_user : job_request ? job_user : user_id;

    wire [15:0] old_accepted = op_old[15:0];
    wire        old_initial = op_old[22];
    wire        old_valid = op_old[23];
    wire [15:0] old_updates = op_old[56:41];
    wire        old_pending = op_old[57];
    wire        held_here = held & (held_user == op_user);
    wire        reinit = old_pending | (~old_valid & ~held_here);
    wire [15:0] start_accepted = reinit ? 16'd0 : old_accepted;
    wire        start_initial = reinit | old_initial;
    wire [15:0] next_accepted = old_accepted + {15'd0, old_accepted != 16'hFFFF};
    wire [15:0] next_updates = old_updates + 16'd1;
    wire        commit_valid = commit_prior_valid & ~reinit_hit;

    // A host reinitialization only marks the user. The next start clears the
    // mark and the valid bit together, so a symbol already under way folds
    // and commits on the state it started with.
    reg  [57:0] op_new;
    always @(*) begin
        op_new = op_old;
        case (op_code)
            OP_START: begin
                op_new[15:0] = start_accepted;
                op_new[22]   = start_initial;
                op_new[57]   = 1'b0;
                if (reinit) begin
                    op_new[23]    = 1'b0;
                    op_new[56:41] = 16'd0;
                end
            end
            OP_FOLD_BEGIN: begin
                op_new[15:0] = next_accepted;
                op_new[23]   = 1'b0;
            end
            OP_FOLD_END: begin
                op_new[21:16] = new_exponent;
                op_new[40:24] = new_max_r;
                op_new[23]    = ~reinit_hit;
            end
            OP_COMMIT_BEGIN:
                op_new[23] = 1'b0;
            OP_COMMIT_END: begin
                op_new[23]    = commit_valid;
                op_new[22]    = old_initial & ~commit_valid;
                op_new[56:41] = next_updates;
            end
            OP_REINIT:
                op_new[57] = 1'b1;
            default:
                op_new = op_old;
        endcase
    end

    always @(posedge clk_dp) begin
        if (op_write & ~rst_dp & (op_code != OP_READ))
            user_state[op_user] <= op_new_held;
    end

    always @(posedge clk_dp) begin
        if (~op_busy) begin
            op_user   <= grant_user;
            op_warmup <= start_warmup;
            op_code   <= grant_start ? OP_START : grant_job ? job_code : host_code;
        end
        if (op_read)
            op_old <= user_state[op_user];
        op_result   <= op_old;
        op_new_held <= op_new;

        // The projection inputs follow a cycle later to keep the
        // warm-up compare out of the state read path.
        start_answer <= 1'b0;
        if (start_answer) begin
            proj_user    <= start_user_q;
            proj_initial <= start_initial_q;
            proj_bypass  <= start_count_q < {8'd0, start_warmup_q};
            proj_h2      <= start_count_q;
        end

        if (rst_dp) begin
            op_read            <= 1'b0;
            op_compute         <= 1'b0;
            op_write           <= 1'b0;
            op_done            <= 1'b0;
            held               <= 1'b0;
            reinit_hit         <= 1'b0;
            commit_prior_valid <= 1'b0;
        end else begin
            op_read    <= grant_start | grant_job | grant_host;
            op_compute <= op_read;
            op_write   <= op_compute;
            op_done    <= op_write;
            if (op_compute) begin
                case (op_code)
                    OP_START: begin
                        if (reinit & held_here)
                            reinit_hit <= 1'b1;
                        start_answer    <= 1'b1;
                        start_user_q    <= op_user;
                        start_initial_q <= start_initial;
                        start_count_q   <= start_accepted;
                        start_warmup_q  <= op_warmup;
                    end
                    OP_FOLD_BEGIN: begin
                        held       <= 1'b1;
                        held_user  <= op_user;
                        reinit_hit <= 1'b0;
                    end
                    OP_COMMIT_BEGIN: begin
                        held               <= 1'b1;
                        held_user          <= op_user;
                        reinit_hit         <= 1'b0;
                        commit_prior_valid <= old_valid;
                    end
                    OP_FOLD_END, OP_COMMIT_END:
                        held <= 1'b0;
                    default: ;
                endcase
            end
        end
    end

    // STATISTICS
    // Counters, timestamps and energies in one block RAM, word {user, field}:
    // 0 E_h bits 47:16, 1 E_res bits 47:16, 2 dropped, 3 committed, 4 skipped,
    // 5 period and symbol, 6 seen and time, 7 E_h and E_res bits 15:0.
    localparam ST_IDLE     = 3'd0;
    localparam ST_READ     = 3'd1;
    localparam ST_HOLD     = 3'd2;
    localparam ST_MODIFY   = 3'd3;
    localparam ST_SECOND   = 3'd4;
    localparam ST_RESIDUAL = 3'd5;
    localparam ST_LOW      = 3'd6;
    localparam ST_WRITTEN  = 3'd7;

    localparam SK_START = 3'd0;
    localparam SK_COUNT = 3'd1;
    localparam SK_READ  = 3'd2;
    localparam SK_CLEAR = 3'd3;

    // The engine never reads a word in the cycle it writes it.
    (* no_rw_check *)
    reg  [32:0] user_stats [0:511];
    integer     stats_index;
    initial
        for (stats_index = 0; stats_index < 512; stats_index = stats_index + 1)
            user_stats[stats_index] = 33'd0;
    reg  [8:0]  stat_raddr = 9'd0;
    reg  [32:0] stat_word = 33'd0;
    reg         stat_we = 1'b0;
    reg  [8:0]  stat_waddr = 9'd0;
    reg  [32:0] stat_wdata = 33'd0;

    always @(posedge clk_dp) begin
        if (stat_we & ~rst_dp)
            user_stats[stat_waddr] <= stat_wdata;
        stat_word <= user_stats[stat_raddr];
    end

    reg         stat_start_pending = 1'b0;
    reg  [5:0]  stat_start_user = 6'd0;
    reg  [31:0] stat_start_time = 32'd0;
    reg  [31:0] stat_start_header = 32'd0;
    reg         stat_drop_pending = 1'b0;
    reg  [5:0]  stat_drop_user = 6'd0;
    reg         stat_commit_pending = 1'b0;
    reg  [5:0]  stat_commit_user = 6'd0;
    reg         stat_skip_pending = 1'b0;
    reg  [5:0]  stat_skip_user = 6'd0;
    reg         stat_host_pending = 1'b0;

    // The energy slot keeps its flag through a reset and is cleared only in
    // the cycle its third word lands, so that a symbol whose trailer was
    // written before a reset still reaches the statistics in full.
    reg         energy_pending = 1'b0;
    reg  [5:0]  energy_slot_user = 6'd0;
    reg  [47:0] energy_slot_total = 48'd0;
    reg  [47:0] energy_slot_residual = 48'd0;

    // energy words 0, 1 and 2 sit in fields 0, 1 and 7
    wire [2:0]  host_field = ~user_energy ? user_field
                           : user_field[1] ? 3'd7 : {2'd0, user_field[0]};

    reg  [2:0]  stat_state = ST_IDLE;
    reg  [2:0]  stat_kind = SK_START;
    reg  [5:0]  stat_user = 6'd0;
    reg  [2:0]  stat_field = 3'd0;
    reg         stat_host_done = 1'b0;

    // The block RAM output is registered once more before any arithmetic,
    // and the elapsed time is compared a cycle after the subtraction.
    reg  [32:0] stat_held = 33'd0;
    reg  [31:0] stat_elapsed = 32'd0;
    reg         stat_seen = 1'b0;
    wire [32:0] stat_sum = {1'b0, stat_held[31:0]} + 33'd1;
    wire [31:0] stat_increment = stat_sum[32] ? stat_held[31:0] : stat_sum[31:0];

    always @(posedge clk_dp) begin
        stat_we        <= 1'b0;
        stat_host_done <= 1'b0;
        count_early    <= 1'b0;
        stat_held      <= stat_word;

        if (rst_dp) begin
            stat_state          <= ST_IDLE;
            stat_start_pending  <= 1'b0;
            stat_drop_pending   <= 1'b0;
            stat_commit_pending <= 1'b0;
            stat_skip_pending   <= 1'b0;
        end else begin
            case (stat_state)
                ST_IDLE: begin
                    if (energy_pending) begin
                        stat_we    <= 1'b1;
                        stat_waddr <= {energy_slot_user, 3'd0};
                        stat_wdata <= {1'b0, energy_slot_total[47:16]};
                        stat_state <= ST_RESIDUAL;
                    end else if (stat_start_pending) begin
                        stat_kind  <= SK_START;
                        stat_user  <= stat_start_user;
                        stat_field <= 3'd6;
                        stat_raddr <= {stat_start_user, 3'd6};
                        stat_state <= ST_READ;
                    end else if (stat_drop_pending) begin
                        stat_kind  <= SK_COUNT;
                        stat_user  <= stat_drop_user;
                        stat_field <= 3'd2;
                        stat_raddr <= {stat_drop_user, 3'd2};
                        stat_drop_pending <= 1'b0;
                        stat_state <= ST_READ;
                    end else if (stat_commit_pending) begin
                        stat_kind  <= SK_COUNT;
                        stat_user  <= stat_commit_user;
                        stat_field <= 3'd3;
                        stat_raddr <= {stat_commit_user, 3'd3};
                        stat_commit_pending <= 1'b0;
                        stat_state <= ST_READ;
                    end else if (stat_skip_pending) begin
                        stat_kind  <= SK_COUNT;
                        stat_user  <= stat_skip_user;
                        stat_field <= 3'd4;
                        stat_raddr <= {stat_skip_user, 3'd4};
                        stat_skip_pending <= 1'b0;
                        stat_state <= ST_READ;
                    end else if (stat_host_pending) begin
                        stat_kind  <= user_write ? SK_CLEAR : SK_READ;
                        stat_user  <= user_id;
                        stat_field <= host_field;
                        stat_raddr <= {user_id, host_field};
                        stat_state <= ST_READ;
                    end
                end
                ST_READ:
                    stat_state <= ST_HOLD;
                ST_HOLD:
                    stat_state <= ST_MODIFY;
                ST_MODIFY: begin
                    stat_waddr <= {stat_user, stat_field};
                    stat_state <= ST_IDLE;
                    case (stat_kind)
                        SK_START: begin
                            stat_we      <= 1'b1;
                            stat_wdata   <= {1'b1, stat_start_time};
                            stat_elapsed <= stat_start_time - stat_held[31:0];
                            stat_seen    <= stat_held[32];
                            stat_state   <= ST_SECOND;
                        end
                        SK_COUNT: begin
                            stat_we    <= 1'b1;
                            stat_wdata <= {1'b0, stat_increment};
                        end
                        SK_CLEAR: begin
                            stat_we        <= 1'b1;
                            stat_wdata     <= 33'd0;
                            stat_host_done <= 1'b1;
                        end
                        default:
                            stat_host_done <= 1'b1;
                    endcase
                end
                ST_SECOND: begin
                    count_early        <= stat_seen & (stat_elapsed < EARLY_CYCLES);
                    stat_we            <= 1'b1;
                    stat_waddr         <= {stat_user, 3'd5};
                    stat_wdata         <= {1'b0, stat_start_header};
                    stat_start_pending <= 1'b0;
                    stat_state         <= ST_IDLE;
                end

                // energy words, written without a read
                ST_RESIDUAL: begin
                    stat_we    <= 1'b1;
                    stat_waddr <= {energy_slot_user, 3'd1};
                    stat_wdata <= {1'b0, energy_slot_residual[47:16]};
                    stat_state <= ST_LOW;
                end
                ST_LOW: begin
                    stat_we    <= 1'b1;
                    stat_waddr <= {energy_slot_user, 3'd7};
                    stat_wdata <= {1'b0, energy_slot_total[15:0], energy_slot_residual[15:0]};
                    stat_state <= ST_WRITTEN;
                end
                default: begin
                    energy_pending <= 1'b0;
                    stat_state     <= ST_IDLE;
                end
            endcase

            if (merge_start) begin
                stat_start_pending <= 1'b1;
                stat_start_user    <= merge_user;
                stat_start_time    <= cycle_time;
                stat_start_header  <= {period, merge_symbol};
            end
            if (merge_abort) begin
                stat_drop_pending <= 1'b1;
                stat_drop_user    <= symbol_user;
            end
            if (job_skip_count) begin
                stat_skip_pending <= 1'b1;
                stat_skip_user    <= job_user;
            end
            if (job_commit_count) begin
                stat_commit_pending <= 1'b1;
                stat_commit_user    <= job_user;
            end
        end

        if (energy_valid) begin
            energy_pending       <= 1'b1;
            energy_slot_user     <= energy_user;
            energy_slot_total    <= energy_total;
            energy_slot_residual <= energy_residual;
        end
    end

    // HOST ACCESS
    // Field 0 reaches this unit only for a reinitialization. Writes to the
    // read-only fields 1, 5, 6 and 7 and to the energy block are ignored.
    localparam HOST_IDLE  = 2'd0;
    localparam HOST_STATE = 2'd1;
    localparam HOST_STATS = 2'd2;

    reg [1:0] host_phase = HOST_IDLE;

    always @(posedge clk_dp) begin
        user_ack <= 1'b0;
        if (rst_dp) begin
            host_phase        <= HOST_IDLE;
            host_request      <= 1'b0;
            stat_host_pending <= 1'b0;
        end else begin
            case (host_phase)
                HOST_IDLE: begin
                    if (user_access & user_energy) begin
                        if (user_write | (user_field[1:0] == 2'd3)) begin
                            user_ack   <= 1'b1;
                            user_rdata <= 32'd0;
                        end else begin
                            stat_host_pending <= 1'b1;
                            host_phase        <= HOST_STATS;
                        end
                    end else if (user_access) begin
                        case (user_field)
                            3'd0: begin
                                if (user_write & user_reinit) begin
                                    host_request <= 1'b1;
                                    host_code    <= OP_REINIT;
                                    host_phase   <= HOST_STATE;
                                end else begin
                                    user_ack   <= 1'b1;
                                    user_rdata <= 32'd0;
                                end
                            end
                            3'd1, 3'd6, 3'd7: begin
                                if (user_write) begin
                                    user_ack <= 1'b1;
                                end else begin
                                    host_request <= 1'b1;
                                    host_code    <= OP_READ;
                                    host_phase   <= HOST_STATE;
                                end
                            end
                            3'd5: begin
                                if (user_write) begin
                                    user_ack <= 1'b1;
                                end else begin
                                    stat_host_pending <= 1'b1;
                                    host_phase        <= HOST_STATS;
                                end
                            end
                            default: begin
                                stat_host_pending <= 1'b1;
                                host_phase        <= HOST_STATS;
                            end
                        endcase
                    end
                end
                HOST_STATE: begin
                    if (grant_host)
                        host_request <= 1'b0;
                    if (op_done & ~host_request & (op_code == OP_REINIT || op_code == OP_READ)) begin
                        user_ack   <= 1'b1;
                        host_phase <= HOST_IDLE;
                        case (user_field)
                            3'd1:    user_rdata <= {16'd0, op_result[15:0]};
                            3'd6:    user_rdata <= {op_result[23] & ~op_result[57], 25'd0, op_result[21:16]};
                            3'd7:    user_rdata <= {15'd0, op_result[40:24]};
                            default: user_rdata <= 32'd0;
                        endcase
                    end
                end
                default: begin
                    if (stat_state == ST_READ && stat_kind[1])
                        stat_host_pending <= 1'b0;
                    if (stat_host_done) begin
                        user_ack   <= 1'b1;
                        user_rdata <= stat_held[31:0];
                        host_phase <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    // SYMBOL TRACKING
    always @(posedge clk_dp) begin
        if (merge_start) begin
            symbol_user   <= merge_user;
            symbol_number <= merge_symbol;
        end

        if (rst_dp) begin
            start_request    <= 1'b0;
            start_hold       <= 1'b0;
            start_hold_armed <= 1'b0;
            start_hold_delay <= 3'd0;
            fold_pending     <= 1'b0;
        end else begin
            if (merge_start) begin
                start_request <= 1'b1;
                start_user    <= merge_user;
                start_warmup  <= merge_warmup;
            end else if (grant_start) begin
                start_request <= 1'b0;
            end

            if (sym_end) begin
                fold_pending <= 1'b1;
                fold_owner   <= symbol_user;
                fold_symbol  <= symbol_number;
            end else if (fold_start) begin
                fold_pending <= 1'b0;
            end

            // Hold until eight cycles past fold_start, a margin over the
            // covariance taking the fold request.
            if (merge_end) begin
                start_hold       <= 1'b1;
                start_hold_armed <= 1'b0;
                start_hold_delay <= 3'd0;
            end else if (start_hold) begin
                if (fold_start)
                    start_hold_armed <= 1'b1;
                if (start_hold_armed) begin
                    start_hold_delay <= start_hold_delay + 3'd1;
                    if (start_hold_delay == 3'd7)
                        start_hold <= 1'b0;
                end
            end
        end
    end

    // The ready is registered from the terms that raise each of its holds in
    // the next cycle. Only the reset is applied directly.
    reg symbol_ready = 1'b0;

    always @(posedge clk_dp)
        symbol_ready <= ~merge_start & ~start_request & ~merge_end & ~start_hold
                        & ~op_read & ~op_compute & (op_busy | ~(job_request | host_request))
                        & ~merge_abort & ~stat_start_pending & ~stat_drop_pending;

    assign sched_ready = symbol_ready & ~rst_dp;

    // JOBS
    localparam J_IDLE         = 4'd0;
    localparam J_FOLD_BEGIN   = 4'd1;
    localparam J_FOLD_WAIT    = 4'd2;
    localparam J_FOLD_END     = 4'd3;
    localparam J_SKIP         = 4'd4;
    localparam J_COPY_COV     = 4'd5;
    localparam J_COPY_BASIS   = 4'd6;
    localparam J_HEADER       = 4'd7;
    localparam J_HANDOFF      = 4'd8;
    localparam J_COMMIT_BEGIN = 4'd9;
    localparam J_COMMIT_WAIT  = 4'd10;
    localparam J_COMMIT_END   = 4'd11;
    localparam J_RELEASE      = 4'd12;

    reg [3:0]  job = J_IDLE;
    reg        job_waiting = 1'b0;        // operation requested, answer not yet seen
    reg        result_expected = 1'b0;
    reg        copy_held = 1'b0;          // the update crossing held since the copy began
    reg [5:0]  update_user = 6'd0;
    reg [15:0] update_symbol = 16'd0;
    reg        queue_room = 1'b0;         // both basis queues at or below the limit a cycle ago
    wire       job_answer = op_done & job_waiting & ~job_request;

    // The room compare is registered, because each level is a subtraction
    // of a crossed read pointer. The queues take words only during a commit,
    // so the level a cycle before the decision is never below the level at
    // it (tb/queue_room).
    always @(posedge clk_dp)
        queue_room <= (bqa_level <= QUEUE_LIMIT) & (bqb_level <= QUEUE_LIMIT);

    assign fold_start_next = ~rst_dp & (job == J_FOLD_BEGIN) & job_answer;

    always @(posedge clk_dp) begin
        fold_start         <= fold_start_next;
        copy_start         <= 1'b0;
        bcopy_start        <= 1'b0;
        commit_start       <= 1'b0;
        upd_in_commit      <= 1'b0;
        upd_result_release <= 1'b0;
        count_started      <= 1'b0;
        count_skipped      <= 1'b0;
        count_committed    <= 1'b0;
        count_queued       <= 1'b0;
        count_full         <= 1'b0;
        job_skip_count     <= 1'b0;
        job_commit_count   <= 1'b0;

        // update input buffer
        upd_in_we   <= ~rst_dp & ((job == J_COPY_COV & copy_valid) | (job == J_COPY_BASIS & bcopy_valid)
                                  | (job == J_HEADER));
        upd_in_addr <= job == J_COPY_COV ? copy_addr : job == J_COPY_BASIS ? bcopy_addr : 10'd656;
        upd_in_data <= job == J_COPY_COV ? copy_data : job == J_COPY_BASIS ? bcopy_data
                       : {job_user, job_symbol, new_exponent, 8'd0};

        if (grant_job)
            job_request <= 1'b0;

        if (rst_dp) begin
            job             <= J_IDLE;
            job_request     <= 1'b0;
            job_waiting     <= 1'b0;
            result_expected <= 1'b0;
            copy_held       <= 1'b0;
        end else begin
            case (job)
                J_IDLE: begin
                    if (result_expected & upd_result_ready) begin
                        job_request <= 1'b1;
                        job_waiting <= 1'b1;
                        job_code    <= OP_COMMIT_BEGIN;
                        job_user    <= update_user;
                        job         <= J_COMMIT_BEGIN;
                    end else if (fold_pending) begin
                        job_request <= 1'b1;
                        job_waiting <= 1'b1;
                        job_code    <= OP_FOLD_BEGIN;
                        job_user    <= fold_owner;
                        job_symbol  <= fold_symbol;
                        job         <= J_FOLD_BEGIN;
                    end
                end

                // fold
                J_FOLD_BEGIN: begin
                    if (job_answer) begin
                        job_waiting   <= 1'b0;
                        fold_user     <= job_user;
                        fold_lambda   <= lambda;
                        fold_valid    <= op_result[23];
                        fold_exponent <= op_result[23] ? op_result[21:16] : 6'd0;
                        fold_max_r    <= op_result[23] ? op_result[40:24] : 17'd0;
                        job           <= J_FOLD_WAIT;
                    end
                end
                J_FOLD_WAIT: begin
                    if (fold_done) begin
                        new_exponent <= fold_new_exponent;
                        new_max_r    <= fold_new_max_r;
                        job_request  <= 1'b1;
                        job_waiting  <= 1'b1;
                        job_code     <= OP_FOLD_END;
                        job          <= J_FOLD_END;
                    end
                end
                J_FOLD_END: begin
                    if (job_answer) begin
                        job_waiting <= 1'b0;
                        if (upd_busy) begin
                            job <= J_SKIP;
                        end else begin
                            copy_held     <= 1'b0;
                            copy_start    <= 1'b1;
                            copy_user     <= job_user;
                            bcopy_initial <= op_result[22];
                            job           <= J_COPY_COV;
                        end
                    end
                end
                J_SKIP: begin
                    if (~stat_skip_pending) begin
                        job_skip_count <= 1'b1;
                        count_skipped  <= 1'b1;
                        job            <= J_IDLE;
                    end
                end

                // copy into the update engine
                // The engine is idle when a copy begins, so busy can only
                // mean that a clk_upd reset holds the crossing. Words written
                // then are dropped, so such an update is abandoned at the
                // handoff instead of started on a partial buffer.
                J_COPY_COV: begin
                    if (upd_busy)
                        copy_held <= 1'b1;
                    if (copy_done) begin
                        bcopy_start <= 1'b1;
                        bcopy_user  <= job_user;
                        job         <= J_COPY_BASIS;
                    end
                end
                J_COPY_BASIS: begin
                    if (upd_busy)
                        copy_held <= 1'b1;
                    if (bcopy_done)
                        job <= J_HEADER;
                end
                J_HEADER: begin
                    if (upd_busy)
                        copy_held <= 1'b1;
                    job <= J_HANDOFF;
                end
                J_HANDOFF: begin
                    upd_in_commit   <= ~copy_held & ~upd_busy;
                    count_started   <= 1'b1;
                    result_expected <= ~copy_held & ~upd_busy;
                    update_user     <= job_user;
                    update_symbol   <= job_symbol;
                    job             <= J_IDLE;
                end

                // commit of a finished update
                J_COMMIT_BEGIN: begin
                    if (job_answer) begin
                        job_waiting  <= 1'b0;
                        commit_start <= 1'b1;
                        commit_user  <= job_user;
                        commit_queue <= queue_room;
                        count_queued <= queue_room;
                        count_full   <= ~queue_room;
                        commit_h1    <= update_symbol;
                        commit_h2    <= op_result[56:41] + 16'd1;
                        job          <= J_COMMIT_WAIT;
                    end
                end
                J_COMMIT_WAIT: begin
                    if (commit_done) begin
                        job_request <= 1'b1;
                        job_waiting <= 1'b1;
                        job_code    <= OP_COMMIT_END;
                        job         <= J_COMMIT_END;
                    end
                end
                J_COMMIT_END: begin
                    if (job_answer) begin
                        job_waiting <= 1'b0;
                        job         <= J_RELEASE;
                    end
                end
                default: begin
                    if (~stat_commit_pending) begin
                        job_commit_count   <= 1'b1;
                        count_committed    <= 1'b1;
                        upd_result_release <= 1'b1;
                        result_expected    <= 1'b0;
                        job                <= J_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
