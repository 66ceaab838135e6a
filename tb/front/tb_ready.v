// Testbench of the merge start against the covariance ready around fold and copy starts.
`timescale 1ns / 1ps
`default_nettype none

module tb_ready;

    reg clk_dp = 1'b0;
    always #4 clk_dp = ~clk_dp;
    reg rst_dp = 1'b1;

    integer errors = 0;

    // RECEIVE FIFO MODELS
    // Show-ahead queues that the merge pops with rxa_rd and rxb_rd.
    reg  [35:0] link_a [0:63];
    reg  [35:0] link_b [0:63];
    integer     written_a = 0, written_b = 0, read_a = 0, read_b = 0;

    wire        rxa_rd, rxb_rd;
    wire [35:0] rxa_data = link_a[read_a];
    wire [35:0] rxb_data = link_b[read_b];
    wire        rxa_empty = (read_a >= written_a);
    wire        rxb_empty = (read_b >= written_b);

    always @(posedge clk_dp) begin
        if (rxa_rd)
            read_a <= read_a + 1;
        if (rxb_rd)
            read_b <= read_b + 1;
    end

    // UNITS UNDER TEST
    reg         proj_ready = 1'b1;
    reg         sym_end = 1'b0;
    reg         fold_start = 1'b0, fold_start_next = 1'b0;
    reg  [5:0]  fold_user = 6'd0;
    reg         copy_start = 1'b0;
    wire        cov_ready, fold_done, copy_valid, copy_done;
    wire [5:0]  fold_new_exponent;
    wire [16:0] fold_new_max_r;
    wire [9:0]  copy_addr;
    wire [35:0] copy_data;

    wire [5:0]  config_user;
    wire        merge_start, merge_valid, merge_end, merge_abort;
    wire [5:0]  merge_user;
    wire [15:0] merge_symbol;
    wire [3:0]  merge_sequence, merge_antenna;
    wire [7:0]  merge_warmup;
    wire [9:0]  merge_tone;
    wire [15:0] merge_a_re, merge_a_im, merge_b_re, merge_b_im;
    wire        count_failed, count_unpaired, count_stalled, count_disabled;

    merge dut_merge (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .rxa_data(rxa_data), .rxa_empty(rxa_empty), .rxa_hold(1'b0), .rxa_rd(rxa_rd),
        .rxb_data(rxb_data), .rxb_empty(rxb_empty), .rxb_hold(1'b0), .rxb_rd(rxb_rd),
        .cov_ready(cov_ready), .proj_ready(proj_ready), .sched_ready(1'b1),
        .stream_enable(1'b1), .merge_timeout(16'd500),
        .config_user(config_user), .config_data(16'h0001),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_warmup(merge_warmup),
        .merge_valid(merge_valid), .merge_tone(merge_tone), .merge_antenna(merge_antenna),
        .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .count_failed(count_failed), .count_unpaired(count_unpaired),
        .count_stalled(count_stalled), .count_disabled(count_disabled));

    cov_top dut_cov (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .avg_valid(1'b0), .avg_group(8'd0), .avg_antenna(4'd0),
        .avg_a_re(17'd0), .avg_a_im(17'd0), .avg_b_re(17'd0), .avg_b_im(17'd0),
        .avg_last(1'b0),
        .sym_start(merge_start), .sym_end(sym_end), .sym_abort(1'b0),
        .cov_ready(cov_ready),
        .fold_start(fold_start), .fold_start_next(fold_start_next), .fold_user(fold_user),
        .fold_lambda(17'd98304), .fold_valid(1'b0), .fold_exponent(6'd0),
        .fold_max_r(17'd0),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .copy_start(copy_start), .copy_user(6'd7), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done));

    // CHECKS
    // The combinational ready of release 1.0 is kept here as the reference.
    wire reference = ~dut_cov.rst & ~dut_cov.sums_held & (dut_cov.state == 3'd0)
                     & ~dut_cov.copy_pending & ~dut_cov.fold_pending & ~fold_start;
    wire offered = dut_merge.both_ready & dut_merge.same_symbol & dut_merge.enabled
                   & proj_ready;

    reg     busy = 1'b0;                 // from fold_start or copy_start to its done
    integer held_at_fold = 0;            // cycles with fold_start and a start offered
    integer ready_cycles = 0;

    always @(posedge clk_dp) begin
        if (!rst_dp) begin
            if (cov_ready && !reference) begin
                $display("FAIL: cov_ready high while its combinational form is low at %0t",
                         $time);
                errors = errors + 1;
            end
            if (fold_start && offered) begin
                held_at_fold = held_at_fold + 1;
                $display("%0t: fold_start with a start offered, cov_ready %b, go %b", $time,
                         cov_ready, dut_merge.go);
            end
            if (fold_start && dut_merge.go) begin
                $display("FAIL: symbol start taken in the cycle fold_start is high at %0t",
                         $time);
                errors = errors + 1;
            end
            if (merge_start && busy) begin
                $display("FAIL: merge_start during a fold or copy at %0t", $time);
                errors = errors + 1;
            end
            if (cov_ready)
                ready_cycles = ready_cycles + 1;
        end
    end

    // HELD STARTS
    // Every fold and copy here outlasts the merge's hold limit, so each start
    // held behind one must be dropped after exactly 256 held cycles and
    // counted as failed.
    localparam HOLD_LIMIT = 256;
    integer held_run = 0, drops = 0, dropped_after = 0;

    always @(posedge clk_dp) begin
        if (count_failed) begin
            drops = drops + 1;
            dropped_after = held_run;
        end
        if (dut_merge.both_ready & dut_merge.same_symbol & dut_merge.enabled & ~dut_merge.go)
            held_run = held_run + 1;
        else if (!dut_merge.expired)
            held_run = 0;
    end

    // STIMULUS HELPERS
    task header(input [5:0] user, input [15:0] number);
        begin
            link_a[written_a]     = {2'd1, 2'd0, 16'h1000 | user, number};
            link_a[written_a + 1] = {2'd1, 34'd0};
            link_b[written_b]     = {2'd1, 2'd0, 16'h1000 | user, number};
            link_b[written_b + 1] = {2'd1, 34'd0};
            written_a = written_a + 2;
            written_b = written_b + 2;
        end
    endtask

    task trailer;
        begin
            link_a[written_a] = {2'd2, 34'd0};
            link_b[written_b] = {2'd2, 34'd0};
            written_a = written_a + 1;
            written_b = written_b + 1;
        end
    endtask

    integer waited;

    task wait_offer;
        begin
            waited = 0;
            while (!(dut_merge.both_ready & dut_merge.same_symbol) && waited < 100) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (waited >= 100) begin
                $display("FAIL: the merge never offered a start");
                errors = errors + 1;
            end
        end
    endtask

    // fold_start_next one cycle ahead of fold_start, as the scheduler gives it
    task pulse_fold(input [5:0] user, input raise_ready);
        begin
            fold_start_next <= 1'b1;
            @(posedge clk_dp);
            fold_start_next <= 1'b0;
            fold_start      <= 1'b1;
            fold_user       <= user;
            busy            <= 1'b1;
            if (raise_ready)
                proj_ready <= 1'b1;
            @(posedge clk_dp);
            fold_start <= 1'b0;
        end
    endtask

    // A copy is over for the stream once the control is idle again, a few
    // cycles before the last word leaves the lanes.
    task wait_done(input copy);
        begin
            @(posedge clk_dp);
            waited = 0;
            while (!(copy ? (dut_cov.state == 3'd0 && !dut_cov.copy_pending) : fold_done)
                   && waited < 3000) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (waited >= 3000) begin
                $display("FAIL: no %0s done", copy ? "copy" : "fold");
                errors = errors + 1;
            end
            busy <= 1'b0;
        end
    endtask

    task expect_start(input [5:0] user, input [15:0] number, input dropped);
        begin
            if (dropped)
                expect_drop(user, number);
            else
                expect_taken(user, number);
            repeat (5) @(posedge clk_dp);
        end
    endtask

    integer drops_before = 0;

    task expect_drop(input [5:0] user, input [15:0] number);
        begin
            if (drops != drops_before + 1 || dropped_after != HOLD_LIMIT) begin
                $display("FAIL: user %0d symbol %0d: %0d drops, the last after %0d held cycles",
                         user, number, drops - drops_before, dropped_after);
                errors = errors + 1;
            end else begin
                $display("start of user %0d symbol %0d dropped after %0d held cycles", user,
                         number, dropped_after);
            end
            trailer;
            repeat (20) @(posedge clk_dp);
            drops_before = drops;
        end
    endtask

    task expect_taken(input [5:0] user, input [15:0] number);
        begin
            if (drops != drops_before) begin
                $display("FAIL: the held start of user %0d symbol %0d was dropped", user, number);
                errors = errors + 1;
                drops_before = drops;
            end
            waited = 0;
            while (!merge_start && waited < 50) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!merge_start) begin
                $display("FAIL: the held start of user %0d symbol %0d was lost", user, number);
                errors = errors + 1;
            end else if (merge_user !== user || merge_symbol !== number) begin
                $display("FAIL: start of user %0d symbol %0d, expected %0d and %0d",
                         merge_user, merge_symbol, user, number);
                errors = errors + 1;
            end else begin
                $display("start of user %0d symbol %0d taken %0d cycles after the done",
                         user, number, waited);
            end
            trailer;
            waited = 0;
            while (!merge_end && waited < 50) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!merge_end) begin
                $display("FAIL: the symbol of user %0d did not end", user);
                errors = errors + 1;
            end
        end
    endtask

    // SEQUENCE
    integer held_before;
    initial begin
        repeat (10) @(posedge clk_dp);
        rst_dp <= 1'b0;
        repeat (40) @(posedge clk_dp);

        // a fold with no partial sums held, as after a covariance reset: the
        // start becomes complete in the very cycle fold_start is high
        proj_ready <= 1'b0;
        header(6'd3, 16'd100);
        wait_offer;
        held_before = held_at_fold;
        pulse_fold(6'd3, 1'b1);
        if (held_at_fold != held_before + 1) begin
            $display("FAIL: the fold_start cycle met no offered start");
            errors = errors + 1;
        end
        wait_done(1'b0);
        expect_start(6'd3, 16'd100, 1'b1);

        // the same one cycle later, with the fold already pending
        proj_ready <= 1'b0;
        header(6'd4, 16'd101);
        wait_offer;
        pulse_fold(6'd4, 1'b0);
        proj_ready <= 1'b1;
        wait_done(1'b0);
        expect_start(6'd4, 16'd101, 1'b1);

        // an ordinary fold: the start waits from sym_end through the fold
        sym_end <= 1'b1;
        @(posedge clk_dp);
        sym_end <= 1'b0;
        busy    <= 1'b1;
        header(6'd5, 16'd102);
        wait_offer;
        repeat (7) @(posedge clk_dp);
        held_before = held_at_fold;
        pulse_fold(6'd5, 1'b0);
        if (held_at_fold != held_before + 1) begin
            $display("FAIL: the fold_start cycle met no offered start");
            errors = errors + 1;
        end
        wait_done(1'b0);
        expect_start(6'd5, 16'd102, 1'b1);

        // a copy: the start offered from the next cycle waits for its end
        proj_ready <= 1'b0;
        header(6'd6, 16'd103);
        wait_offer;
        copy_start <= 1'b1;
        @(posedge clk_dp);
        copy_start <= 1'b0;
        proj_ready <= 1'b1;
        busy       <= 1'b1;
        wait_done(1'b1);
        expect_start(6'd6, 16'd103, 1'b1);

        // a start offered late in a fold waits less than the limit and is
        // taken once cov_ready rises
        proj_ready <= 1'b1;
        pulse_fold(6'd7, 1'b1);
        repeat (400) @(posedge clk_dp);
        header(6'd7, 16'd104);
        wait_offer;
        if (cov_ready) begin
            $display("FAIL: the fold was over before the late start was offered");
            errors = errors + 1;
        end
        wait_done(1'b0);
        expect_start(6'd7, 16'd104, 1'b0);

        if (ready_cycles == 0) begin
            $display("FAIL: cov_ready never rose");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS ready: %0d fold_start cycles with a start offered, each held",
                     held_at_fold);
        else
            $display("FAIL ready: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
