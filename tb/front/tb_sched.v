// Testbench for the scheduler and the clk_dp registers with simple unit models.
`timescale 1ns / 1ps
`default_nettype none

module tb_sched;

    localparam TONES = 64;

    reg clk_dp = 1'b0;
    always #4 clk_dp = ~clk_dp;
    reg rst_dp = 1'b1;

    integer errors = 0;

    // STIMULUS SIGNALS
    reg         frame_sync = 1'b0;
    reg         merge_start = 1'b0, merge_end = 1'b0, merge_abort = 1'b0, sym_end = 1'b0;
    reg  [5:0]  merge_user = 6'd0;
    reg  [15:0] merge_symbol = 16'd0;
    reg  [7:0]  merge_warmup = 8'd0;
    reg  [10:0] bqa_level = 11'd0, bqb_level = 11'd0;
    reg         energy_valid = 1'b0;
    reg  [5:0]  energy_user = 6'd0;
    reg  [47:0] energy_total = 48'd0, energy_residual = 48'd0;

    reg         bus_valid = 1'b0, bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    // UNITS UNDER TEST
    wire        stream_enable;
    wire [16:0] lambda;
    wire [15:0] merge_timeout;
    wire [15:0] config_data;
    wire        sched_ready;
    wire [5:0]  proj_user;
    wire        proj_initial, proj_bypass;
    wire [15:0] proj_h2;
    wire        fold_start, fold_start_next, fold_valid;
    wire [5:0]  fold_user, fold_exponent;
    wire [16:0] fold_lambda, fold_max_r;
    reg         fold_done = 1'b0;
    reg  [5:0]  fold_new_exponent = 6'd0;
    reg  [16:0] fold_new_max_r = 17'd0;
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
    wire        upd_in_we, upd_in_commit, upd_result_release;
    wire [9:0]  upd_in_addr;
    wire [35:0] upd_in_data;
    reg         upd_busy = 1'b0, upd_result_ready = 1'b0;
    wire        commit_start, commit_queue;
    wire [5:0]  commit_user;
    wire [15:0] commit_h1, commit_h2;
    reg         commit_done = 1'b0;

    wire        count_started, count_skipped, count_committed, count_queued, count_full;
    wire        count_early, count_frame_sync;
    wire        user_access, user_write, user_reinit, user_energy, user_ack;
    wire [5:0]  user_id;
    wire [2:0]  user_field;
    wire [31:0] user_rdata;
    wire        table_access, table_write;
    wire [3:0]  table_sequence;
    wire [9:0]  table_tone;
    wire [31:0] table_wdata;
    reg         table_ack = 1'b0;
    reg  [31:0] table_rdata = 32'd0;
    wire        basis_rd_req;
    wire [12:0] basis_rd_addr;
    reg         basis_rd_ack = 1'b0;
    reg  [31:0] basis_rd_data = 32'd0;

    sched dut_sched (
        .clk_dp(clk_dp), .rst_dp(rst_dp), .frame_sync(frame_sync),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_warmup(merge_warmup), .merge_end(merge_end), .merge_abort(merge_abort),
        .sym_end(sym_end), .sched_ready(sched_ready),
        .energy_valid(energy_valid), .energy_user(energy_user), .energy_total(energy_total),
        .energy_residual(energy_residual),
        .proj_user(proj_user), .proj_initial(proj_initial), .proj_bypass(proj_bypass),
        .proj_h2(proj_h2),
        .fold_start(fold_start), .fold_start_next(fold_start_next), .fold_user(fold_user),
        .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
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
        .bqa_level(bqa_level), .bqb_level(bqb_level),
        .lambda(lambda),
        .user_access(user_access), .user_write(user_write), .user_id(user_id),
        .user_field(user_field), .user_reinit(user_reinit), .user_energy(user_energy),
        .user_ack(user_ack), .user_rdata(user_rdata),
        .count_started(count_started), .count_skipped(count_skipped),
        .count_committed(count_committed), .count_queued(count_queued),
        .count_full(count_full), .count_early(count_early),
        .count_frame_sync(count_frame_sync));

    dp_regs #(.TONES(TONES)) dut_regs (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ready(bus_ready), .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .stream_enable(stream_enable), .lambda(lambda), .merge_timeout(merge_timeout),
        .config_user(merge_user), .config_data(config_data),
        .count_accepted(merge_end), .count_failed(1'b0), .count_unpaired(1'b0),
        .count_stalled(1'b0), .count_started(count_started), .count_skipped(count_skipped),
        .count_committed(count_committed), .count_queued(count_queued),
        .count_full(count_full), .count_early(count_early),
        .count_frame_sync(count_frame_sync), .count_disabled(1'b0),
        .table_access(table_access), .table_write(table_write),
        .table_sequence(table_sequence), .table_tone(table_tone), .table_wdata(table_wdata),
        .table_ack(table_ack), .table_rdata(table_rdata),
        .user_access(user_access), .user_write(user_write), .user_id(user_id),
        .user_field(user_field), .user_reinit(user_reinit), .user_energy(user_energy),
        .user_ack(user_ack), .user_rdata(user_rdata),
        .basis_rd_req(basis_rd_req), .basis_rd_addr(basis_rd_addr),
        .basis_rd_ack(basis_rd_ack), .basis_rd_data(basis_rd_data));

    // COVARIANCE MODEL
    integer fold_count = 0;
    reg     last_fold_valid = 1'b0;
    reg [5:0]  last_fold_exponent = 6'd0;
    reg [16:0] last_fold_max_r = 17'd0;
    reg [16:0] last_fold_lambda = 17'd0;
    reg [5:0]  last_fold_user = 6'd0;

    always @(posedge clk_dp) begin
        if (fold_start) begin
            fold_count         <= fold_count + 1;
            last_fold_valid    <= fold_valid;
            last_fold_exponent <= fold_exponent;
            last_fold_max_r    <= fold_max_r;
            last_fold_lambda   <= fold_lambda;
            last_fold_user     <= fold_user;
        end
    end

    initial begin
        forever begin
            @(posedge clk_dp);
            if (fold_start) begin
                repeat (100) @(posedge clk_dp);
                fold_new_exponent <= fold_exponent + 6'd1;
                fold_new_max_r    <= 17'd1000 + fold_user;
                fold_done         <= 1'b1;
                @(posedge clk_dp);
                fold_done <= 1'b0;
            end
        end
    end

    integer copy_word;
    initial begin
        forever begin
            @(posedge clk_dp);
            if (copy_start) begin
                repeat (3) @(posedge clk_dp);
                for (copy_word = 0; copy_word < 528; copy_word = copy_word + 1) begin
                    copy_valid <= 1'b1;
                    copy_addr  <= copy_word;
                    copy_data  <= {copy_user, 20'd0, copy_word[9:0]};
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
    integer basis_word, commit_count = 0;
    reg [5:0]  last_commit_user = 6'd0;
    reg        last_commit_queue = 1'b0;
    reg [15:0] last_commit_h1 = 16'd0, last_commit_h2 = 16'd0;

    initial begin
        forever begin
            @(posedge clk_dp);
            if (bcopy_start) begin
                repeat (2) @(posedge clk_dp);
                for (basis_word = 0; basis_word < 128; basis_word = basis_word + 1) begin
                    bcopy_valid <= 1'b1;
                    bcopy_addr  <= 528 + basis_word;
                    bcopy_data  <= {bcopy_initial, bcopy_user, 19'd0, basis_word[9:0]};
                    if (basis_word % 7 == 3) begin
                        @(posedge clk_dp);
                        bcopy_valid <= 1'b0;
                    end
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
                commit_count      <= commit_count + 1;
                last_commit_user  <= commit_user;
                last_commit_queue <= commit_queue;
                last_commit_h1    <= commit_h1;
                last_commit_h2    <= commit_h2;
                repeat (300) @(posedge clk_dp);
                commit_done <= 1'b1;
                @(posedge clk_dp);
                commit_done <= 1'b0;
            end
        end
    end

    always @(posedge clk_dp) begin
        basis_rd_ack <= 1'b0;
        if (basis_rd_req) begin
            basis_rd_ack  <= 1'b1;
            basis_rd_data <= {19'h5A5A5, basis_rd_addr};
        end
    end

    // SEQUENCE TABLE MODEL
    reg [31:0] table_model [0:16*TONES-1];
    reg [2:0]  table_delay = 3'd0;
    always @(posedge clk_dp) begin
        table_ack   <= table_delay[2];
        table_delay <= {table_delay[1:0], table_access};
        if (table_access && table_write)
            table_model[table_sequence * TONES + table_tone] <= table_wdata;
        if (table_access)
            table_rdata <= table_model[table_sequence * TONES + table_tone];
    end

    // UPDATE ENGINE MODEL
    reg [35:0] upd_buffer [0:1023];
    integer    update_count = 0;
    integer    update_latency = 400;
    reg        update_hold = 1'b0;        // keep the result back to force a skip

    always @(posedge clk_dp) begin
        if (upd_in_we) begin
            upd_buffer[upd_in_addr] <= upd_in_data;
            if (upd_busy) begin
                $display("FAIL: input buffer written while the engine is busy");
                errors = errors + 1;
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk_dp);
            if (upd_in_commit) begin
                upd_busy     <= 1'b1;
                update_count <= update_count + 1;
                repeat (update_latency) @(posedge clk_dp);
                while (update_hold) @(posedge clk_dp);
                upd_result_ready <= 1'b1;
                while (!upd_result_release) @(posedge clk_dp);
                upd_result_ready <= 1'b0;
                repeat (2) @(posedge clk_dp);
                upd_busy <= 1'b0;
            end
        end
    end

    // PROJECTION INPUTS AT SYMBOL START
    reg [5:0]  seen_user = 6'd0;
    reg        seen_initial = 1'b0, seen_bypass = 1'b0;
    reg [15:0] seen_h2 = 16'd0;

    // UNKNOWN OUTPUTS
    always @(posedge clk_dp) begin
        if (!rst_dp && ^{sched_ready, fold_start, copy_start, bcopy_start, commit_start,
                         upd_in_we, upd_in_commit, upd_result_release, bus_ready,
                         table_access, user_access, basis_rd_req, stream_enable,
                         count_started, count_skipped, count_committed, count_queued,
                         count_full, count_early, count_frame_sync,
                         proj_initial, proj_bypass} === 1'bx) begin
            $display("FAIL: unknown control output at %0t", $time);
            errors = errors + 1;
        end
    end

    // READY, FOLD START AND ENERGY SLOT
    // The combinational ready of release 1.0 is kept here as the reference
    // that the registered sched_ready must never exceed.
    wire ready_reference = ~dut_sched.start_hold & ~dut_sched.start_request & ~dut_sched.op_busy
                           & ~dut_sched.stat_start_pending & ~dut_sched.stat_drop_pending & ~rst_dp;
    reg  fold_start_expected = 1'b0;
    integer ready_cycles = 0;
    integer pulses_in_host_read = 0;     // the host read already taken by the engine
    integer pulses_in_operation = 0;     // any other statistics operation under way

    always @(posedge clk_dp) begin
        if (sched_ready && !ready_reference) begin
            $display("FAIL: sched_ready high while its combinational form is low at %0t", $time);
            errors = errors + 1;
        end
        if (fold_start !== fold_start_expected) begin
            $display("FAIL: fold_start does not follow fold_start_next at %0t", $time);
            errors = errors + 1;
        end
        fold_start_expected <= fold_start_next;
        if (energy_valid && dut_sched.energy_pending) begin
            $display("FAIL: an energy pulse found the slot full at %0t", $time);
            errors = errors + 1;
        end
        if (sched_ready)
            ready_cycles = ready_cycles + 1;
        if (energy_valid && dut_sched.stat_state != 3'd0) begin
            if (dut_sched.stat_kind == 3'd2)
                pulses_in_host_read = pulses_in_host_read + 1;
            else
                pulses_in_operation = pulses_in_operation + 1;
        end
    end

    // CHECK HELPERS
    task expect_equal(input [8*48-1:0] name, input [31:0] value, input [31:0] wanted);
        begin
            if (value !== wanted) begin
                $display("FAIL: %0s is %0d (0x%h), expected %0d (0x%h)", name, value, value,
                         wanted, wanted);
                errors = errors + 1;
            end
        end
    endtask

    reg [31:0] read_value;
    reg [1:0]  read_status;
    integer    bus_wait;

    task bus_access(input write, input [23:0] address, input [31:0] data);
        begin
            @(posedge clk_dp);
            bus_valid <= 1'b1;
            bus_write <= write;
            bus_addr  <= address[19:0];
            bus_wdata <= data;
            @(posedge clk_dp);
            bus_valid <= 1'b0;
            bus_wait = 0;
            while (!bus_ready && bus_wait < 64) begin
                @(posedge clk_dp);
                bus_wait = bus_wait + 1;
            end
            if (!bus_ready) begin
                $display("FAIL: no answer at 0x%h", address);
                errors = errors + 1;
            end
            read_value  = bus_rdata;
            read_status = bus_status;
        end
    endtask

    task read_expect(input [23:0] address, input [31:0] wanted);
        begin
            bus_access(1'b0, address, 32'd0);
            if (read_status != 2'd0 || read_value !== wanted) begin
                $display("FAIL: 0x%h reads 0x%h status %0d, expected 0x%h", address,
                         read_value, read_status, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task status_expect(input write, input [23:0] address, input [1:0] wanted);
        begin
            bus_access(write, address, 32'd0);
            if (read_status != wanted) begin
                $display("FAIL: 0x%h answers status %0d, expected %0d", address, read_status,
                         wanted);
                errors = errors + 1;
            end
        end
    endtask

    // One accepted symbol: start, end, then the late sym_end of sequence removal.
    integer ready_wait;
    task symbol(input [5:0] user, input [15:0] number, input aborted);
        begin
            ready_wait = 0;
            while (!sched_ready && ready_wait < 100000) begin
                @(posedge clk_dp);
                ready_wait = ready_wait + 1;
            end
            if (!sched_ready) begin
                $display("FAIL: sched_ready stays low at %0t", $time);
                errors = errors + 1;
            end
            merge_user   <= user;
            merge_symbol <= number;
            @(posedge clk_dp);
            merge_warmup <= config_data[15:8];
            merge_start  <= 1'b1;
            @(posedge clk_dp);
            merge_start <= 1'b0;
            repeat (6) @(posedge clk_dp);
            seen_user    = proj_user;
            seen_initial = proj_initial;
            seen_bypass  = proj_bypass;
            seen_h2      = proj_h2;
            repeat (200) @(posedge clk_dp);
            if (aborted)
                merge_abort <= 1'b1;
            else
                merge_end <= 1'b1;
            @(posedge clk_dp);
            merge_abort <= 1'b0;
            merge_end   <= 1'b0;
            repeat (6) @(posedge clk_dp);
            if (sched_ready && !aborted) begin
                $display("FAIL: sched_ready high between the end and the fold");
                errors = errors + 1;
            end
            sym_end <= !aborted;
            @(posedge clk_dp);
            sym_end <= 1'b0;
        end
    endtask

    task wait_cycles(input integer count);
        repeat (count) @(posedge clk_dp);
    endtask

    integer word_index;
    reg     buffer_good;

    task check_buffer(input [5:0] user, input [15:0] number, input [5:0] exponent,
                      input initial_basis);
        begin
            buffer_good = 1'b1;
            for (word_index = 0; word_index < 528; word_index = word_index + 1)
                if (upd_buffer[word_index] !== {user, 20'd0, word_index[9:0]})
                    buffer_good = 1'b0;
            for (word_index = 0; word_index < 128; word_index = word_index + 1)
                if (upd_buffer[528 + word_index] !== {initial_basis, user, 19'd0, word_index[9:0]})
                    buffer_good = 1'b0;
            if (!buffer_good) begin
                $display("FAIL: update input buffer content for user %0d", user);
                errors = errors + 1;
            end
            expect_equal("buffer header", upd_buffer[656],
                         {user, number, exponent, 8'd0} & 32'hFFFFFFFF);
            expect_equal("buffer header top", upd_buffer[656][35:32], user[5:2]);
        end
    endtask

    // ENERGY HELPERS
    localparam [23:0] ENERGY_BASE = 24'h102000;

    task energy_pulse(input [5:0] user, input [47:0] total, input [47:0] residual);
        begin
            energy_valid    <= 1'b1;
            energy_user     <= user;
            energy_total    <= total;
            energy_residual <= residual;
            @(posedge clk_dp);
            energy_valid <= 1'b0;
        end
    endtask

    task energy_expect(input [5:0] user, input [47:0] total, input [47:0] residual);
        begin
            read_expect(ENERGY_BASE + 4 * user, total[47:16]);
            read_expect(ENERGY_BASE + 4 * user + 1, residual[47:16]);
            read_expect(ENERGY_BASE + 4 * user + 2, {total[15:0], residual[15:0]});
            read_expect(ENERGY_BASE + 4 * user + 3, 32'd0);
        end
    endtask

    // distinct figures for each step of a sweep, bits 47:46 zero as from the projection
    function [47:0] energy_figure(input integer seed);
        energy_figure = {2'b00, seed[13:0], 16'hC0DE ^ seed[15:0], 16'h1234 + seed[15:0]};
    endfunction

    // SEQUENCE
    integer model_lambda;
    integer offset, old_value;
    reg [31:0] count_before;
    initial begin
        if (!$value$plusargs("lambda=%d", model_lambda)) begin
            $display("FAIL sched: no +lambda from the model");
            $finish;
        end
        repeat (10) @(posedge clk_dp);
        rst_dp <= 1'b0;
        repeat (5) @(posedge clk_dp);

        // reset values
        read_expect(24'h100000, 32'd0);
        read_expect(24'h100001, model_lambda);
        read_expect(24'h100002, 32'd500);
        read_expect(24'h101000 + 8 * 5, 32'h0000_0100);    // warm-up 1 after power-up
        read_expect(24'h101000 + 8 * 63, 32'h0000_0100);
        status_expect(1'b0, 24'h100003, 2'd2);
        status_expect(1'b0, 24'h10001D, 2'd2);
        status_expect(1'b0, 24'h104000 + TONES, 2'd2);
        status_expect(1'b0, 24'h10A000, 2'd2);
        status_expect(1'b1, 24'h10F000, 2'd2);
        energy_expect(6'd5, 48'd0, 48'd0);
        read_expect(ENERGY_BASE + 8'hFF, 32'd0);
        status_expect(1'b0, 24'h102100, 2'd2);
        status_expect(1'b0, 24'h101FFF, 2'd2);

        // stream registers
        bus_access(1'b1, 24'h100000, 32'hFFFFFFFF);
        read_expect(24'h100000, 32'd1);
        bus_access(1'b1, 24'h100001, 32'h0001FFFF);
        read_expect(24'h100001, 32'h0001FFFF);
        bus_access(1'b1, 24'h100001, model_lambda);
        bus_access(1'b1, 24'h100002, 32'd777);
        read_expect(24'h100002, 32'd777);
        expect_equal("merge_timeout", merge_timeout, 777);

        // sequence table and basis ports
        bus_access(1'b1, 24'h104000 + 1024 * 3 + 17, 32'hCAFE1234);
        read_expect(24'h104000 + 1024 * 3 + 17, 32'hCAFE1234);
        read_expect(24'h108000 + 128 * 9 + 33, {19'h5A5A5, 13'd1185});

        // user 5: enabled, sequence 3, warm-up 2
        bus_access(1'b1, 24'h101000 + 8 * 5, 32'h0000_0231);
        read_expect(24'h101000 + 8 * 5, 32'h0000_0231);
        bus_access(1'b1, 24'h101000 + 8 * 9, 32'h0000_0001);

        // first symbol of user 5: initialized, in warm-up, R treated as zero
        symbol(6'd5, 16'd40, 1'b0);
        expect_equal("proj_user", seen_user, 5);
        expect_equal("proj_initial", seen_initial, 1);
        expect_equal("proj_bypass", seen_bypass, 1);
        expect_equal("proj_h2", seen_h2, 0);
        wait_cycles(20);
        expect_equal("fold count", fold_count, 1);
        expect_equal("fold_valid", last_fold_valid, 0);
        expect_equal("fold_user", last_fold_user, 5);
        expect_equal("fold_lambda", last_fold_lambda, model_lambda);
        wait_cycles(1200);
        expect_equal("updates", update_count, 1);
        check_buffer(6'd5, 16'd40, 6'd1, 1'b1);
        wait_cycles(800);
        expect_equal("commits", commit_count, 1);
        expect_equal("commit_user", last_commit_user, 5);
        expect_equal("commit_queue", last_commit_queue, 1);
        expect_equal("commit_h1", last_commit_h1, 40);
        expect_equal("commit_h2", last_commit_h2, 1);
        wait_cycles(400);
        read_expect(24'h101000 + 8 * 5 + 1, 32'd1);
        read_expect(24'h101000 + 8 * 5 + 3, 32'd1);
        read_expect(24'h101000 + 8 * 5 + 6, 32'h8000_0001);
        read_expect(24'h101000 + 8 * 5 + 7, 32'd1005);
        bus_access(1'b0, 24'h101000 + 8 * 5 + 5, 32'd0);
        expect_equal("last symbol", read_value[15:0], 40);

        // second symbol soon after: early, committed basis, still in warm-up
        symbol(6'd5, 16'd41, 1'b0);
        expect_equal("proj_initial", seen_initial, 0);
        expect_equal("proj_bypass", seen_bypass, 1);
        expect_equal("proj_h2", seen_h2, 1);
        wait_cycles(20);
        expect_equal("fold_valid", last_fold_valid, 1);
        expect_equal("fold_exponent", last_fold_exponent, 1);
        expect_equal("fold_max_r", last_fold_max_r, 1005);

        // hold the result back so that the next update is skipped
        update_hold = 1'b1;
        wait_cycles(1500);
        check_buffer(6'd5, 16'd41, 6'd2, 1'b0);
        symbol(6'd9, 16'd42, 1'b0);
        expect_equal("user 9 proj_bypass", seen_bypass, 0);
        wait_cycles(400);
        expect_equal("updates with the engine busy", update_count, 2);
        read_expect(24'h101000 + 8 * 9 + 4, 32'd1);
        update_hold = 1'b0;
        wait_cycles(800);
        expect_equal("commits", commit_count, 2);
        expect_equal("commit_h2", last_commit_h2, 2);

        // an aborted symbol counts as dropped for the user
        symbol(6'd9, 16'd43, 1'b1);
        wait_cycles(50);
        read_expect(24'h101000 + 8 * 9 + 2, 32'd1);
        expect_equal("folds after an abort", fold_count, 3);

        // third symbol of user 5 ends the warm-up
        symbol(6'd5, 16'd44, 1'b0);
        expect_equal("proj_bypass after warm-up", seen_bypass, 0);
        expect_equal("proj_h2", seen_h2, 2);
        wait_cycles(2500);

        // basis queue full
        bqa_level = 11'd68;
        symbol(6'd9, 16'd45, 1'b0);
        wait_cycles(2500);
        expect_equal("commit_queue with a full queue", last_commit_queue, 0);
        bqa_level = 11'd0;

        // reinitialize user 5 from the host
        bus_access(1'b1, 24'h101000 + 8 * 5, 32'h8000_0231);
        read_expect(24'h101000 + 8 * 5, 32'h0000_0231);
        read_expect(24'h101000 + 8 * 5 + 6, {26'd0, 6'd3});
        symbol(6'd5, 16'd46, 1'b0);
        expect_equal("proj_initial after reinit", seen_initial, 1);
        expect_equal("proj_h2 after reinit", seen_h2, 0);
        expect_equal("proj_bypass after reinit", seen_bypass, 1);
        wait_cycles(20);
        expect_equal("fold_valid after reinit", last_fold_valid, 0);
        wait_cycles(2500);

        // user 9 again after more than 500 us is not early
        wait_cycles(63000);
        symbol(6'd9, 16'd47, 1'b0);
        wait_cycles(2500);

        // reinitialize user 5 while its fold runs: the fold must not set valid
        symbol(6'd5, 16'd48, 1'b0);
        wait_cycles(20);
        bus_access(1'b1, 24'h101000 + 8 * 5, 32'h8000_0231);
        wait_cycles(2500);
        read_expect(24'h101000 + 8 * 5 + 6, {26'd0, 6'd2});
        symbol(6'd5, 16'd49, 1'b0);
        expect_equal("proj_initial after reinit in a fold", seen_initial, 1);
        expect_equal("proj_h2 after reinit in a fold", seen_h2, 0);
        wait_cycles(20);
        expect_equal("fold_valid after reinit in a fold", last_fold_valid, 0);
        wait_cycles(2500);

        // frame sync
        frame_sync = 1'b1;
        wait_cycles(200);
        frame_sync = 1'b0;
        wait_cycles(200);
        frame_sync = 1'b1;
        wait_cycles(200);
        frame_sync = 1'b0;
        wait_cycles(10);

        // global counters
        read_expect(24'h100010, 32'd9);
        read_expect(24'h100014, 32'd8);
        read_expect(24'h100015, 32'd1);
        read_expect(24'h100016, 32'd8);
        read_expect(24'h100017, 32'd7);
        read_expect(24'h100018, 32'd1);
        read_expect(24'h100019, 32'd6);
        read_expect(24'h10001A, 32'd2);
        bus_access(1'b1, 24'h100016, 32'd0);
        read_expect(24'h100016, 32'd0);
        read_expect(24'h100010, 32'd9);
        bus_access(1'b1, 24'h101000 + 8 * 9 + 2, 32'd0);
        read_expect(24'h101000 + 8 * 9 + 2, 32'd0);
        read_expect(24'h101000 + 8 * 9 + 3, 32'd2);

        // domain reset keeps the user state
        rst_dp <= 1'b1;
        wait_cycles(5);
        rst_dp <= 1'b0;
        @(posedge clk_dp);
        read_expect(24'h101000 + 8 * 5, 32'h0000_0231);
        read_expect(24'h101000 + 8 * 9 + 3, 32'd2);
        read_expect(24'h100016, 32'd0);

        // a reset during a fold restarts only that user
        symbol(6'd5, 16'd50, 1'b0);
        wait_cycles(20);
        rst_dp <= 1'b1;
        wait_cycles(5);
        rst_dp <= 1'b0;
        wait_cycles(400);
        read_expect(24'h101000 + 8 * 5 + 6, {26'd0, 6'd1});
        symbol(6'd9, 16'd51, 1'b0);
        expect_equal("user 9 proj_initial after a reset", seen_initial, 0);
        expect_equal("user 9 proj_h2 after a reset", seen_h2, 3);
        wait_cycles(2500);
        symbol(6'd5, 16'd52, 1'b0);
        expect_equal("user 5 proj_initial after a reset", seen_initial, 1);
        expect_equal("user 5 proj_h2 after a reset", seen_h2, 0);
        wait_cycles(20);
        expect_equal("user 5 fold_valid after a reset", last_fold_valid, 0);
        wait_cycles(2500);

        // ENERGY STATISTICS
        // write and readback, neighbours untouched
        energy_pulse(6'd5, 48'h2ABC_DEF0_1234, 48'h0123_4567_89AB);
        wait_cycles(10);
        energy_expect(6'd5, 48'h2ABC_DEF0_1234, 48'h0123_4567_89AB);
        energy_expect(6'd4, 48'd0, 48'd0);
        energy_expect(6'd6, 48'd0, 48'd0);

        // writes are ignored with status 0 and reach neither the per-user block nor a counter
        count_before = 0;
        bus_access(1'b0, 24'h101000 + 8 * 5 + 3, 32'd0);
        count_before = read_value;
        for (offset = 0; offset < 4; offset = offset + 1)
            status_expect(1'b1, ENERGY_BASE + 4 * 5 + offset, 2'd0);
        bus_access(1'b1, ENERGY_BASE + 4 * 5, 32'hFFFF_FFFF);
        bus_access(1'b1, ENERGY_BASE + 4 * 5 + 2, 32'hFFFF_FFFF);
        energy_expect(6'd5, 48'h2ABC_DEF0_1234, 48'h0123_4567_89AB);
        read_expect(24'h101000 + 8 * 5, 32'h0000_0231);
        read_expect(24'h101000 + 8 * 5 + 3, count_before);

        // a user reinitialization keeps the figures
        bus_access(1'b1, 24'h101000 + 8 * 5, 32'h8000_0231);
        energy_expect(6'd5, 48'h2ABC_DEF0_1234, 48'h0123_4567_89AB);

        // a pulse while a host read of a counter is under way
        bus_access(1'b0, 24'h101000 + 8 * 9 + 3, 32'd0);
        count_before = read_value;
        for (offset = 0; offset < 12; offset = offset + 1) begin
            fork
                read_expect(24'h101000 + 8 * 9 + 3, count_before);
                begin
                    repeat (offset) @(posedge clk_dp);
                    energy_pulse(6'd9, energy_figure(offset), energy_figure(offset + 100));
                end
            join
            wait_cycles(6);
            energy_expect(6'd9, energy_figure(offset), energy_figure(offset + 100));
        end

        // a pulse while the same energy word is read: the old or the new figure
        for (offset = 0; offset < 12; offset = offset + 1) begin
            old_value = energy_figure(offset + 20) >> 16;
            energy_pulse(6'd9, energy_figure(offset + 20), energy_figure(offset + 120));
            wait_cycles(6);
            fork
                bus_access(1'b0, ENERGY_BASE + 4 * 9, 32'd0);
                begin
                    repeat (offset) @(posedge clk_dp);
                    energy_pulse(6'd9, energy_figure(offset + 40), energy_figure(offset + 140));
                end
            join
            if (read_status != 2'd0 || (read_value !== old_value
                                        && read_value !== energy_figure(offset + 40) >> 16)) begin
                $display("FAIL: energy read under an update gives 0x%h", read_value);
                errors = errors + 1;
            end
            wait_cycles(6);
            energy_expect(6'd9, energy_figure(offset + 40), energy_figure(offset + 140));
        end

        // a pulse while the statistics of a symbol start are written
        for (offset = 0; offset < 8; offset = offset + 1) begin
            fork
                symbol(6'd9, 16'd60 + offset, 1'b0);
                begin
                    @(posedge merge_start);
                    repeat (offset) @(posedge clk_dp);
                    energy_pulse(6'd9, energy_figure(offset + 60), energy_figure(offset + 160));
                end
            join
            wait_cycles(2500);
            energy_expect(6'd9, energy_figure(offset + 60), energy_figure(offset + 160));
            bus_access(1'b0, 24'h101000 + 8 * 9 + 5, 32'd0);
            expect_equal("last symbol with an energy pulse", read_value[15:0], 60 + offset);
        end

        // a clk_dp reset just after a pulse: the three words still land
        for (offset = 0; offset < 5; offset = offset + 1) begin
            energy_pulse(6'd12, energy_figure(offset + 80), energy_figure(offset + 180));
            repeat (offset) @(posedge clk_dp);
            rst_dp <= 1'b1;
            wait_cycles(5);
            rst_dp <= 1'b0;
            wait_cycles(10);
            energy_expect(6'd12, energy_figure(offset + 80), energy_figure(offset + 180));
        end
        energy_expect(6'd5, 48'h2ABC_DEF0_1234, 48'h0123_4567_89AB);

        // a clear wins over an increment in the same cycle
        @(posedge clk_dp);
        bus_valid <= 1'b1;
        bus_write <= 1'b1;
        bus_addr  <= 20'h00010;
        merge_end <= 1'b1;
        @(posedge clk_dp);
        bus_valid <= 1'b0;
        merge_end <= 1'b0;
        wait_cycles(5);
        read_expect(24'h100010, 32'd0);

        // two pulses a cycle apart, only on request: the slot check must fail
        if ($test$plusargs("energy_overlap")) begin
            energy_pulse(6'd13, energy_figure(1), energy_figure(2));
            energy_pulse(6'd13, energy_figure(3), energy_figure(4));
            wait_cycles(10);
        end

        if (ready_cycles == 0) begin
            $display("FAIL: sched_ready never high");
            errors = errors + 1;
        end
        $display("energy pulses during a host read %0d, during another operation %0d",
                 pulses_in_host_read, pulses_in_operation);
        if (pulses_in_host_read == 0 || pulses_in_operation == 0) begin
            $display("FAIL: no energy pulse met a statistics operation under way");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS sched: all checks");
        else
            $display("FAIL sched: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
