// Testbench of sched with upd_top for the outcomes of an update around clk_upd resets.
`timescale 1ns / 1ps
`default_nettype none

module sched_tb;

    parameter ITERATIONS = 1;

    localparam [5:0] USER = 6'd9;

    // CLOCKS AND RESETS
    reg clk_dp = 1'b0;
    reg clk_upd = 1'b0;

    always #4.0 clk_dp = ~clk_dp;

    initial begin
        #2.3;
        forever #5.555 clk_upd = ~clk_upd;
    end

    reg  dp_request = 1'b1;
    reg  upd_request = 1'b1;
    wire rst_dp, rst_upd;

    cdc_reset_sync dp_reset (.clk(clk_dp), .rst_in(dp_request), .rst_out(rst_dp));
    cdc_reset_sync upd_reset (.clk(clk_upd), .rst_in(upd_request), .rst_out(rst_upd));

    integer errors = 0;

    task fail;
        input [8*64-1:0] text;
        input integer a;
        input integer b;
        begin
            $display("%0t ERROR %0s: %0d %0d", $time, text, a, b);
            errors = errors + 1;
        end
    endtask

    // UNITS UNDER TEST
    reg         merge_start = 1'b0, merge_end = 1'b0, sym_end = 1'b0;
    wire        sched_ready;
    wire [5:0]  proj_user;
    wire        proj_initial, proj_bypass;
    wire [15:0] proj_h2;
    wire        fold_start, fold_start_next, fold_valid;
    wire [5:0]  fold_user, fold_exponent;
    wire [16:0] fold_lambda, fold_max_r;
    reg         fold_done = 1'b0;
    wire        copy_start;
    wire [5:0]  copy_user;
    reg         copy_valid = 1'b0, copy_done = 1'b0;
    reg  [9:0]  copy_addr = 10'd0;
    reg  [35:0] copy_data = 36'd0;
    wire        bcopy_start, bcopy_initial;
    wire [5:0]  bcopy_user;
    reg         bcopy_valid = 1'b0, bcopy_done = 1'b0;
    reg  [9:0]  bcopy_addr = 10'd0;
    reg  [35:0] bcopy_data = 36'd0;
    wire        upd_in_we, upd_in_commit, upd_busy, upd_result_ready, upd_result_release;
    wire [9:0]  upd_in_addr;
    wire [35:0] upd_in_data;
    reg  [7:0]  upd_out_addr = 8'd0;
    wire [35:0] upd_out_data;
    wire        commit_start, commit_queue;
    wire [5:0]  commit_user;
    wire [15:0] commit_h1, commit_h2;
    reg         commit_done = 1'b0;
    wire        user_ack;
    wire [31:0] user_rdata;
    wire        count_started, count_skipped, count_committed, count_queued, count_full;
    wire        count_early, count_frame_sync;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    sched scheduler (
        .clk_dp(clk_dp), .rst_dp(rst_dp), .frame_sync(1'b0),
        .merge_start(merge_start), .merge_user(USER), .merge_symbol(16'd77),
        .merge_warmup(8'd0), .merge_end(merge_end), .merge_abort(1'b0),
        .sym_end(sym_end), .sched_ready(sched_ready),
        .energy_valid(1'b0), .energy_user(6'd0), .energy_total(48'd0), .energy_residual(48'd0),
        .proj_user(proj_user), .proj_initial(proj_initial), .proj_bypass(proj_bypass),
        .proj_h2(proj_h2),
        .fold_start(fold_start), .fold_start_next(fold_start_next), .fold_user(fold_user),
        .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(6'd4), .fold_new_max_r(17'd60000),
        .copy_start(copy_start), .copy_user(copy_user), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done),
        .bcopy_start(bcopy_start), .bcopy_user(bcopy_user), .bcopy_initial(bcopy_initial),
        .bcopy_valid(bcopy_valid), .bcopy_addr(bcopy_addr), .bcopy_data(bcopy_data),
        .bcopy_done(bcopy_done),
        .upd_in_we(upd_in_we), .upd_in_addr(upd_in_addr), .upd_in_data(upd_in_data),
        .upd_in_commit(upd_in_commit), .upd_busy(upd_busy),
        .upd_result_ready(upd_result_ready), .upd_result_release(upd_result_release),
        .commit_start(commit_start), .commit_user(commit_user), .commit_queue(commit_queue),
        .commit_h1(commit_h1), .commit_h2(commit_h2), .commit_done(commit_done),
        .bqa_level(11'd0), .bqb_level(11'd0),
        .lambda(17'd98304), .user_access(1'b0), .user_write(1'b0), .user_id(6'd0),
        .user_field(3'd0), .user_reinit(1'b0), .user_energy(1'b0), .user_ack(user_ack),
        .user_rdata(user_rdata),
        .count_started(count_started), .count_skipped(count_skipped),
        .count_committed(count_committed), .count_queued(count_queued),
        .count_full(count_full), .count_early(count_early),
        .count_frame_sync(count_frame_sync));

    upd_top #(.ITERATIONS(ITERATIONS)) engine (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .upd_in_we(upd_in_we), .upd_in_addr(upd_in_addr), .upd_in_data(upd_in_data),
        .upd_in_commit(upd_in_commit), .upd_busy(upd_busy),
        .upd_result_ready(upd_result_ready), .upd_out_addr(upd_out_addr),
        .upd_out_data(upd_out_data), .upd_result_release(upd_result_release),
        .clk_upd(clk_upd), .rst_upd(rst_upd),
        .bus_valid(1'b0), .bus_write(1'b0), .bus_addr(20'd0), .bus_wdata(32'd0),
        .bus_ready(bus_ready), .bus_rdata(bus_rdata), .bus_status(bus_status));

    // READY AGAINST ITS COMBINATIONAL FORM
    always @(posedge clk_dp)
        if (sched_ready && !(~scheduler.start_hold & ~scheduler.start_request & ~scheduler.op_busy
                             & ~scheduler.stat_start_pending & ~scheduler.stat_drop_pending
                             & ~rst_dp))
            fail("sched_ready high while its combinational form is low", 0, 0);

    // COVARIANCE MODEL
    // The copy sends a full-rank Hermitian pattern, the same for every symbol.
    integer fold_cycles = 0;
    integer copy_word;

    initial begin
        forever begin
            @(posedge clk_dp);
            if (fold_start) begin
                repeat (40) @(posedge clk_dp);
                fold_done <= 1'b1;
                @(posedge clk_dp);
                fold_done <= 1'b0;
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk_dp);
            if (copy_start) begin
                repeat (3) @(posedge clk_dp);
                for (copy_word = 0; copy_word < 528; copy_word = copy_word + 1) begin
                    copy_valid <= 1'b1;
                    copy_addr  <= copy_word;
                    copy_data  <= {4'd0, copy_word[6:0] * 7'd37, 5'd0, copy_word[8:0] ^ 9'h155};
                    @(posedge clk_dp);
                end
                copy_valid <= 1'b0;
                copy_done  <= 1'b1;
                @(posedge clk_dp);
                copy_done <= 1'b0;
            end
        end
    end

    // PROJECTION MODEL
    // The previous basis is the first four unit vectors. A commit reads the
    // 129 result words, which are kept for comparison.
    integer    basis_word;
    integer    commit_word;
    integer    commits = 0;
    reg [35:0] committed [0:128];

    initial begin
        forever begin
            @(posedge clk_dp);
            if (bcopy_start) begin
                repeat (2) @(posedge clk_dp);
                for (basis_word = 0; basis_word < 128; basis_word = basis_word + 1) begin
                    bcopy_valid <= 1'b1;
                    bcopy_addr  <= 10'd528 + basis_word;
                    bcopy_data  <= (basis_word % 33 == 0) ? {18'd65536, 18'd0} : 36'd0;
                    @(posedge clk_dp);
                end
                bcopy_valid <= 1'b0;
                bcopy_done  <= 1'b1;
                @(posedge clk_dp);
                bcopy_done <= 1'b0;
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk_dp);
            if (commit_start) begin
                if (commit_user !== USER)
                    fail("commit of another user", commit_user, USER);
                for (commit_word = 0; commit_word <= 128; commit_word = commit_word + 1) begin
                    upd_out_addr <= commit_word;
                    @(posedge clk_dp);
                    @(posedge clk_dp);
                    committed[commit_word] = upd_out_data;
                end
                commits = commits + 1;
                commit_done <= 1'b1;
                @(posedge clk_dp);
                commit_done <= 1'b0;
            end
        end
    end

    // COUNTERS
    integer started = 0, skipped = 0, bases = 0, engine_starts = 0;

    always @(posedge clk_dp) begin
        started = started + count_started;
        skipped = skipped + count_skipped;
        bases   = bases + count_committed;
    end

    // No update may start in clk_upd while its reset is asserted.
    always @(posedge clk_upd) begin
        if (engine.engine_start) begin
            engine_starts = engine_starts + 1;
            if (rst_upd)
                fail("engine started during rst_upd", engine_starts, 0);
        end
    end

    wire [32:0] user_skips = scheduler.user_stats[{USER, 3'd4}];

    // SYMBOLS
    task symbol;
        begin
            while (!sched_ready) @(posedge clk_dp);
            merge_start <= 1'b1;
            @(posedge clk_dp);
            merge_start <= 1'b0;
            repeat (20) @(posedge clk_dp);
            merge_end <= 1'b1;
            @(posedge clk_dp);
            merge_end <= 1'b0;
            repeat (3) @(posedge clk_dp);
            sym_end <= 1'b1;
            @(posedge clk_dp);
            sym_end <= 1'b0;
        end
    endtask

    task wait_fold_end;
        begin
            while (!fold_done) @(posedge clk_dp);
        end
    endtask

    // Waits until the scheduler and the engine have been idle for 50 cycles.
    task settle;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 50) begin
                @(posedge clk_dp);
                if (scheduler.job != 4'd0 || upd_busy || scheduler.op_busy || rst_upd)
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end
        end
    endtask

    task expect_counts;
        input [8*32-1:0] name;
        input integer want_started;
        input integer want_skipped;
        input integer want_bases;
        input integer want_user_skips;
        input integer want_commits;
        begin
            if (started !== want_started || skipped !== want_skipped || bases !== want_bases
                    || user_skips !== want_user_skips || commits !== want_commits) begin
                $display("%0t ERROR %0s: started %0d skipped %0d committed %0d user skips %0d commits %0d",
                         $time, name, started, skipped, bases, user_skips, commits);
                $display("    expected %0d %0d %0d %0d %0d", want_started, want_skipped,
                         want_bases, want_user_skips, want_commits);
                errors = errors + 1;
            end else begin
                $display("%0s: started %0d skipped %0d committed %0d user skips %0d", name,
                         started, skipped, bases, user_skips);
            end
        end
    endtask

    reg [35:0] reference [0:128];
    integer    word;

    task expect_reference;
        input [8*32-1:0] name;
        begin
            for (word = 0; word <= 128; word = word + 1)
                if (committed[word] !== reference[word]) begin
                    $display("%0t ERROR %0s: word %0d is %09x, expected %09x", $time, name,
                             word, committed[word], reference[word]);
                    errors = errors + 1;
                end
        end
    endtask

    task pulse_upd_reset;
        input integer cycles;
        begin
            upd_request <= 1'b1;
            repeat (cycles) @(posedge clk_upd);
            upd_request <= 1'b0;
        end
    endtask

    // MAIN SEQUENCE
    initial begin
        #100 dp_request = 1'b0;
        #30  upd_request = 1'b0;
        repeat (40) @(posedge clk_dp);

        // normal: fold, update, commit, basis frame
        symbol;
        settle;
        expect_counts("normal update", 1, 0, 1, 0, 1);
        for (word = 0; word <= 128; word = word + 1)
            reference[word] = committed[word];

        // skip: clk_upd held in reset across the end of the fold
        upd_request <= 1'b1;
        symbol;
        wait_fold_end;
        repeat (60) @(posedge clk_dp);
        upd_request <= 1'b0;
        settle;
        expect_counts("fold end in clk_upd reset", 1, 1, 1, 1, 1);
        if (engine_starts != 1)
            fail("engine starts after the skip", engine_starts, 1);

        // a short clk_upd reset inside the copy: abandoned at the handoff, the
        // partial buffer never reaches the engine
        symbol;
        while (!copy_start) @(posedge clk_dp);
        repeat (150) @(posedge clk_dp);
        pulse_upd_reset(4);
        while (!rst_upd) @(posedge clk_upd);
        while (upd_busy || rst_upd) @(posedge clk_dp);
        if (scheduler.job != 4'd5 && scheduler.job != 4'd6)
            fail("short reset outlasted the copy (job)", scheduler.job, 0);
        settle;
        expect_counts("reset inside the copy", 2, 1, 1, 1, 1);
        if (engine_starts != 1)
            fail("engine starts after the copy reset", engine_starts, 1);

        // a clk_upd reset from the copy past the handoff
        symbol;
        while (!copy_start) @(posedge clk_dp);
        repeat (300) @(posedge clk_dp);
        upd_request <= 1'b1;
        while (scheduler.job != 4'd8) @(posedge clk_dp);
        repeat (40) @(posedge clk_dp);
        upd_request <= 1'b0;
        settle;
        expect_counts("reset across the handoff", 3, 1, 1, 1, 1);
        if (engine_starts != 1)
            fail("engine starts after the handoff reset", engine_starts, 1);

        // abandon: clk_upd reset while the engine runs
        symbol;
        while (!engine.engine_start) @(posedge clk_upd);
        repeat (1000) @(posedge clk_upd);
        pulse_upd_reset(3);
        settle;
        expect_counts("reset during the update", 4, 1, 1, 1, 1);

        // each outcome leaves the next update exact
        symbol;
        settle;
        expect_counts("update after the resets", 5, 1, 2, 1, 2);
        expect_reference("update after the resets");

        if (errors == 0)
            $display("PASS sched_tb");
        else
            $display("FAIL sched_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL sched_tb: timeout");
        $finish;
    end

endmodule

`default_nettype wire
