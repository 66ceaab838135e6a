// Proof that the scheduler's registered queue-room figure keeps both basis queues within two frames.
`default_nettype none

module queue_room_check #(
    parameter int FRAME = 67,                // words per link of one basis frame
    parameter int LIMIT = 67,                // the scheduler's QUEUE_LIMIT
    parameter int CAPACITY = 512             // entries of one basis queue
) (
    input  wire        clk,

    // free inputs of the scheduler
    input  wire        frame_sync,
    input  wire        merge_start,
    input  wire [5:0]  merge_user,
    input  wire [15:0] merge_symbol,
    input  wire [7:0]  merge_warmup,
    input  wire        merge_end,
    input  wire        merge_abort,
    input  wire        sym_end,
    input  wire        energy_valid,
    input  wire [5:0]  energy_user,
    input  wire [47:0] energy_total,
    input  wire [47:0] energy_residual,
    input  wire        fold_done,
    input  wire [5:0]  fold_new_exponent,
    input  wire [16:0] fold_new_max_r,
    input  wire        copy_valid,
    input  wire [9:0]  copy_addr,
    input  wire [35:0] copy_data,
    input  wire        copy_done,
    input  wire        bcopy_valid,
    input  wire [9:0]  bcopy_addr,
    input  wire [35:0] bcopy_data,
    input  wire        bcopy_done,
    input  wire        upd_busy,
    input  wire        upd_result_ready,
    input  wire [16:0] lambda,
    input  wire        user_access,
    input  wire        user_write,
    input  wire [5:0]  user_id,
    input  wire [2:0]  user_field,
    input  wire        user_reinit,
    input  wire        user_energy,

    // free choices of the projection and the transmitters
    input  wire        write_a_go,
    input  wire        write_b_go,
    input  wire        done_go,
    input  wire [9:0]  drain_a,
    input  wire [9:0]  drain_b
);

    localparam logic [3:0] J_COMMIT_WAIT = 4'd10;

    // SCHEDULER
    wire        commit_start, commit_queue;
    wire [5:0]  commit_user;
    wire [15:0] commit_h1, commit_h2;
    logic       commit_done;
    logic [9:0] level_a, level_b;

    sched dut (
        .clk_dp(clk), .rst_dp(1'b0), .frame_sync(frame_sync),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_warmup(merge_warmup), .merge_end(merge_end), .merge_abort(merge_abort),
        .sym_end(sym_end), .sched_ready(),
        .energy_valid(energy_valid), .energy_user(energy_user),
        .energy_total(energy_total), .energy_residual(energy_residual),
        .proj_user(), .proj_initial(), .proj_bypass(), .proj_h2(),
        .fold_start(), .fold_start_next(), .fold_user(), .fold_lambda(), .fold_valid(),
        .fold_exponent(), .fold_max_r(),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .copy_start(), .copy_user(), .copy_valid(copy_valid), .copy_addr(copy_addr),
        .copy_data(copy_data), .copy_done(copy_done),
        .bcopy_start(), .bcopy_user(), .bcopy_initial(), .bcopy_valid(bcopy_valid),
        .bcopy_addr(bcopy_addr), .bcopy_data(bcopy_data), .bcopy_done(bcopy_done),
        .upd_in_we(), .upd_in_addr(), .upd_in_data(), .upd_in_commit(), .upd_busy(upd_busy),
        .upd_result_ready(upd_result_ready), .upd_result_release(),
        .commit_start(commit_start), .commit_user(commit_user), .commit_queue(commit_queue),
        .commit_h1(commit_h1), .commit_h2(commit_h2), .commit_done(commit_done),
        .bqa_level({1'b0, level_a}), .bqb_level({1'b0, level_b}),
        .lambda(lambda), .user_access(user_access), .user_write(user_write),
        .user_id(user_id), .user_field(user_field), .user_reinit(user_reinit),
        .user_energy(user_energy), .user_ack(), .user_rdata(),
        .count_started(), .count_skipped(), .count_committed(), .count_queued(),
        .count_full(), .count_early(), .count_frame_sync());

    // COMMIT WRITER
    // The projection writes a queued frame after commit_start, at any pace,
    // and raises commit_done with the end word at the earliest.
    logic       busy = 1'b0;
    logic       queued = 1'b0;
    logic [6:0] left_a = 7'd0, left_b = 7'd0;

    wire write_a = busy && queued && left_a != 0 && write_a_go;
    wire write_b = busy && queued && left_b != 0 && write_b_go;
    wire [6:0] after_a = left_a - {6'd0, write_a};
    wire [6:0] after_b = left_b - {6'd0, write_b};

    assign commit_done = busy && after_a == 0 && after_b == 0 && done_go;

    always_ff @(posedge clk) begin
        if (commit_start) begin
            busy   <= 1'b1;
            queued <= commit_queue;
            left_a <= commit_queue ? 7'(FRAME) : 7'd0;
            left_b <= commit_queue ? 7'(FRAME) : 7'd0;
        end else if (busy) begin
            left_a <= after_a;
            left_b <= after_b;
            if (commit_done)
                busy <= 1'b0;
        end
    end

    // QUEUE LEVELS
    // A level seen by the write side falls by any amount the readers choose,
    // which covers every pace of clk_tx and every age of the crossed pointer.
    // It starts at any level that two frames and reads can leave.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        level_a <= level_a + {9'd0, write_a} - drain_a;
        level_b <= level_b + {9'd0, write_b} - drain_b;
    end

    always_comb begin
        assume (drain_a <= level_a);
        assume (drain_b <= level_b);
        if (!started) begin
            assume (level_a <= 10'(2 * FRAME));
            assume (level_b <= 10'(2 * FRAME));
        end
    end

    // PROPERTIES
    // A queue never holds more than two frames, so a word is never refused.
    always_comb begin
        assert (level_a <= 10'(2 * FRAME));
        assert (level_b <= 10'(2 * FRAME));
        assert (!(write_a && level_a >= 10'(CAPACITY)));
        assert (!(write_b && level_b >= 10'(CAPACITY)));
        assert (!(commit_start && busy));
    end

    // induction strengthening
    always_comb begin
        if (busy) begin
            assert (dut.job == J_COMMIT_WAIT);
            assert (32'(level_a) + 32'(left_a) <= LIMIT + FRAME);
            assert (32'(level_b) + 32'(left_b) <= LIMIT + FRAME);
        end
    end

endmodule

`default_nettype wire
