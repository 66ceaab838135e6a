// Testbench of cov_top driven by a command script, checking fold answers and copy words from the model.
`timescale 1ns / 1ps
`default_nettype none

module tb_unit_cov;

    localparam FOLD_LIMIT = 5000;       // clk_dp cycles for a fold or a copy to finish
    localparam READY_LIMIT = 5000;

    // CLOCK AND RESET
    reg clk_dp = 1'b0;
    always #4.0 clk_dp = ~clk_dp;

    reg  reset_request = 1'b1;
    wire rst_dp;

    cdc_reset_sync reset_sync (.clk(clk_dp), .rst_in(reset_request), .rst_out(rst_dp));

    // DEVICE UNDER TEST
    reg         avg_valid = 1'b0;
    reg  [7:0]  avg_group = 8'd0;
    reg  [3:0]  avg_antenna = 4'd0;
    reg  [16:0] avg_a_re = 17'd0;
    reg  [16:0] avg_a_im = 17'd0;
    reg  [16:0] avg_b_re = 17'd0;
    reg  [16:0] avg_b_im = 17'd0;
    reg         avg_last = 1'b0;
    reg         sym_start = 1'b0;
    reg         sym_end = 1'b0;
    reg         sym_abort = 1'b0;
    wire        cov_ready;
    reg         fold_start = 1'b0;
    reg         fold_start_next = 1'b0;
    reg  [5:0]  fold_user = 6'd0;
    reg  [16:0] fold_lambda = 17'd0;
    reg         fold_valid = 1'b0;
    reg  [5:0]  fold_exponent = 6'd0;
    reg  [16:0] fold_max_r = 17'd0;
    wire        fold_done;
    wire [5:0]  fold_new_exponent;
    wire [16:0] fold_new_max_r;
    reg         copy_start = 1'b0;
    reg  [5:0]  copy_user = 6'd0;
    wire        copy_valid;
    wire [9:0]  copy_addr;
    wire [35:0] copy_data;
    wire        copy_done;

    cov_top dut (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_a_re), .avg_a_im(avg_a_im), .avg_b_re(avg_b_re), .avg_b_im(avg_b_im),
        .avg_last(avg_last), .sym_start(sym_start), .sym_end(sym_end), .sym_abort(sym_abort),
        .cov_ready(cov_ready),
        .fold_start(fold_start), .fold_start_next(fold_start_next), .fold_user(fold_user),
        .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .copy_start(copy_start), .copy_user(copy_user), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done));

    // ERRORS
    integer errors = 0;
    integer shown = 0;
    integer seed = 9;
    integer script;
    integer status;
    integer folds = 0;
    integer copies = 0;
    integer symbols = 0;

    task fail;
        input [8*72-1:0] text;
        input integer a;
        input integer b;
        begin
            if (shown < 40)
                $display("%0t ERROR %0s: %0d %0d", $time, text, a, b);
            shown = shown + 1;
            errors = errors + 1;
        end
    endtask

    // STRAY ANSWERS
    reg fold_open = 1'b0;
    reg copy_open = 1'b0;

    always @(posedge clk_dp) begin
        if (fold_done && !fold_open)
            fail("fold_done without a fold", 0, 0);
        if ((copy_valid || copy_done) && !copy_open)
            fail("copy output without a copy", copy_addr, 0);
    end

    // STREAM
    integer in_frame_cycle = 0;         // cycles since sym_start, for the group spacing
    reg     burst = 1'b0;

    always @(posedge clk_dp)
        in_frame_cycle = in_frame_cycle + 1;

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while ((!cov_ready || rst_dp) && waited < READY_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!cov_ready)
                fail("cov_ready stays low", waited, 0);
        end
    endtask

    task pulse_start;
        input integer gap;
        begin
            wait_ready;
            sym_start <= 1'b1;
            @(posedge clk_dp);
            sym_start <= 1'b0;
            repeat (gap) @(posedge clk_dp);
            in_frame_cycle = 0;
        end
    endtask

    // Groups start on the in-frame grid of 134.4 cycles. Inside a group the
    // entries come one a cycle in a burst, or one every two cycles.
    task group_begin;
        input integer group;
        input integer burst_mode;
        begin
            while (in_frame_cycle * 10 < group * 1344)
                @(posedge clk_dp);
            avg_group <= group;
            burst = burst_mode;
        end
    endtask

    task entry;
        input integer antenna;
        input integer last;
        input [16:0] a_re, a_im, b_re, b_im;
        begin
            avg_valid   <= 1'b1;
            avg_antenna <= antenna;
            avg_last    <= last;
            avg_a_re    <= a_re;
            avg_a_im    <= a_im;
            avg_b_re    <= b_re;
            avg_b_im    <= b_im;
            @(posedge clk_dp);
            avg_valid <= 1'b0;
            avg_last  <= 1'b0;
            if (!burst)
                @(posedge clk_dp);
        end
    endtask

    task pulse_end;
        input abort;
        begin
            repeat ({$random(seed)} % 3) @(posedge clk_dp);
            sym_end   <= !abort;
            sym_abort <= abort;
            @(posedge clk_dp);
            sym_end   <= 1'b0;
            sym_abort <= 1'b0;
        end
    endtask

    // FOLD
    task fold;
        input integer user, lambda, valid, exponent, max_r, new_exponent, new_max_r;
        integer waited;
        begin
            repeat ({$random(seed)} % 20) @(posedge clk_dp);
            fold_start_next <= 1'b1;
            @(posedge clk_dp);
            fold_start_next <= 1'b0;
            fold_start    <= 1'b1;
            fold_user     <= user;
            fold_lambda   <= lambda;
            fold_valid    <= valid;
            fold_exponent <= exponent;
            fold_max_r    <= max_r;
            fold_open     = 1'b1;
            @(posedge clk_dp);
            fold_start <= 1'b0;
            waited = 0;
            while (!fold_done && waited < FOLD_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!fold_done) begin
                fail("no fold_done (user)", user, 0);
            end else if (fold_new_exponent !== new_exponent || fold_new_max_r !== new_max_r) begin
                fail("fold answer (user, folds so far)", user, folds);
                $display("    exponent %0d max_r %0d, expected %0d and %0d",
                         fold_new_exponent, fold_new_max_r, new_exponent, new_max_r);
            end
            folds = folds + 1;
            @(posedge clk_dp);
            fold_open = 1'b0;
        end
    endtask

    // COPY
    reg [35:0] expected_copy [0:527];

    task copy;
        input integer user;
        integer index, waited, count, mismatches;
        begin
            for (index = 0; index < 528; index = index + 1) begin
                status = $fscanf(script, "%h", expected_copy[index]);
                if (status != 1) begin
                    $display("FAIL unit_cov: script ends inside a copy");
                    $finish;
                end
            end
            repeat ({$random(seed)} % 4) @(posedge clk_dp);
            copy_start <= 1'b1;
            copy_user  <= user;
            copy_open  = 1'b1;
            @(posedge clk_dp);
            copy_start <= 1'b0;
            count = 0;
            mismatches = 0;
            waited = 0;
            while (!copy_done && waited < FOLD_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
                if (copy_valid) begin
                    if (count >= 528) begin
                        fail("copy word beyond 528 (user)", user, count);
                    end else if (copy_addr !== count || copy_data !== expected_copy[count]) begin
                        if (mismatches < 4) begin
                            fail("copy word (user, position)", user, count);
                            $display("    address %0d data %09x, expected %0d and %09x",
                                     copy_addr, copy_data, count, expected_copy[count]);
                        end
                        mismatches = mismatches + 1;
                    end
                    count = count + 1;
                end
            end
            if (mismatches > 4)
                fail("copy words wrong in all (user, count)", user, mismatches);
            if (!copy_done)
                fail("no copy_done (user, words)", user, count);
            else if (copy_valid)
                fail("copy_valid together with copy_done", user, count);
            if (count != 528)
                fail("copy words before copy_done (user, count)", user, count);
            copies = copies + 1;
            @(posedge clk_dp);
            copy_open = 1'b0;
        end
    endtask

    // SCRIPT
    reg [8*8-1:0] command;
    reg [1023:0]  script_name;
    integer a0, a1, a2, a3, a4, a5, a6;
    reg [16:0] d0, d1, d2, d3;

    initial begin
        if (!$value$plusargs("script=%s", script_name)) begin
            $display("FAIL unit_cov: no +script");
            $finish;
        end
        script = $fopen(script_name, "r");
        if (script == 0) begin
            $display("FAIL unit_cov: cannot open the script");
            $finish;
        end

        #100 reset_request = 1'b0;
        repeat (10) @(posedge clk_dp);

        command = "";
        while (command != "finish") begin
            status = $fscanf(script, "%s", command);
            if (status != 1) begin
                $display("FAIL unit_cov: script ends without finish");
                $finish;
            end
            if (command == "start") begin
                status = $fscanf(script, "%d", a0);
                pulse_start(a0);
                symbols = symbols + 1;
            end else if (command == "group") begin
                status = $fscanf(script, "%d %d", a0, a1);
                group_begin(a0, a1);
            end else if (command == "entry") begin
                status = $fscanf(script, "%d %d %h %h %h %h", a0, a1, d0, d1, d2, d3);
                if (status != 6) begin
                    $display("FAIL unit_cov: bad entry line");
                    $finish;
                end
                entry(a0, a1, d0, d1, d2, d3);
            end else if (command == "end") begin
                pulse_end(1'b0);
            end else if (command == "abort") begin
                pulse_end(1'b1);
            end else if (command == "fold") begin
                status = $fscanf(script, "%d %d %d %d %d %d %d", a0, a1, a2, a3, a4, a5, a6);
                if (status != 7) begin
                    $display("FAIL unit_cov: bad fold line");
                    $finish;
                end
                fold(a0, a1, a2, a3, a4, a5, a6);
            end else if (command == "copy") begin
                status = $fscanf(script, "%d", a0);
                copy(a0);
            end else if (command == "reset") begin
                @(posedge clk_dp);
                reset_request <= 1'b1;
                repeat (4) @(posedge clk_dp);
                reset_request <= 1'b0;
                while (!rst_dp) @(posedge clk_dp);
                while (rst_dp) @(posedge clk_dp);
            end else if (command != "finish") begin
                $display("FAIL unit_cov: unknown command %0s", command);
                $finish;
            end
        end

        $display("symbols %0d, folds %0d, copies %0d", symbols, folds, copies);
        if (errors == 0 && folds > 0 && copies > 0)
            $display("PASS unit_cov");
        else
            $display("FAIL unit_cov: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
