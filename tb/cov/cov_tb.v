// Development testbench for cov_top, driven by a command file.
`timescale 1ns / 1ps
`default_nettype none

module cov_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // DUT
    reg         avg_valid = 1'b0;
    reg  [7:0]  avg_group = 8'd0;
    reg  [3:0]  avg_antenna = 4'd0;
    reg  [16:0] avg_a_re = 17'd0, avg_a_im = 17'd0, avg_b_re = 17'd0, avg_b_im = 17'd0;
    reg         avg_last = 1'b0;
    reg         sym_start = 1'b0, sym_end = 1'b0, sym_abort = 1'b0;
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
        .clk_dp(clk), .rst_dp(rst),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_a_re), .avg_a_im(avg_a_im), .avg_b_re(avg_b_re), .avg_b_im(avg_b_im),
        .avg_last(avg_last),
        .sym_start(sym_start), .sym_end(sym_end), .sym_abort(sym_abort),
        .cov_ready(cov_ready),
        .fold_start(fold_start), .fold_start_next(fold_start_next), .fold_user(fold_user),
        .fold_lambda(fold_lambda),
        .fold_valid(fold_valid), .fold_exponent(fold_exponent), .fold_max_r(fold_max_r),
        .fold_done(fold_done), .fold_new_exponent(fold_new_exponent),
        .fold_new_max_r(fold_new_max_r),
        .copy_start(copy_start), .copy_user(copy_user), .copy_valid(copy_valid),
        .copy_addr(copy_addr), .copy_data(copy_data), .copy_done(copy_done)
    );

    // CHECKS
    integer errors = 0;
    integer out;

    always @(posedge clk) begin
        if (!rst && dut.overrun) begin
            $display("ERROR: group overrun at %0t", $time);
            errors = errors + 1;
        end
        if (copy_valid)
            $fwrite(out, "W %03x %09x\n", copy_addr, copy_data);
        if (fold_done)
            $fwrite(out, "F %02x %05x\n", fold_new_exponent, fold_new_max_r);
    end

    // READY AGAINST ITS COMBINATIONAL FORM
    // The combinational ready of release 1.0, kept here as the reference that
    // the registered cov_ready must never exceed.
    wire ready_reference = ~dut.rst & ~dut.sums_held & (dut.state == 3'd0) & ~dut.copy_pending
                           & ~dut.fold_pending & ~fold_start;
    integer ready_cycles = 0, reference_cycles = 0;

    always @(posedge clk) begin
        if (cov_ready && !ready_reference) begin
            $display("ERROR: cov_ready high while its combinational form is low at %0t", $time);
            errors = errors + 1;
        end
        ready_cycles     = ready_cycles + cov_ready;
        reference_cycles = reference_cycles + ready_reference;
    end

    // READ-MODIFY-WRITE ORDER
    // Every partial sum read by a group must be written back before the
    // next group reads the same entry.
    reg [87:0] pending = 88'd0;

    always @(posedge clk) begin
        if (rst) begin
            pending = 88'd0;
        end else begin
            if (dut.g_lane[0].lane_unit.step7)
                pending[dut.g_lane[0].lane_unit.write_entry] = 1'b0;
            if (dut.g_lane[0].lane_unit.step3) begin
                if (pending[dut.g_lane[0].lane_unit.read_entry]) begin
                    $display("ERROR: entry %0d read again before its write",
                             dut.g_lane[0].lane_unit.read_entry);
                    errors = errors + 1;
                end
                pending[dut.g_lane[0].lane_unit.read_entry] = 1'b1;
            end
        end
    end

    // COMMANDS
    integer commands, code, opcode, i;
    reg [31:0] f1, f2, f3, f4, f5, f6, f7;
    integer cycles;
    reg ended;
    reg ready_seen;

    task wait_for_fold;
        begin
            cycles = 0;
            while (!fold_done && cycles < 2000) begin
                @(posedge clk);
                if (cov_ready && !fold_done) ready_seen = 1'b1;
                cycles = cycles + 1;
            end
            if (!fold_done) begin
                $display("ERROR: no fold_done");
                errors = errors + 1;
            end
            if (ready_seen) begin
                $display("ERROR: cov_ready high before fold_done");
                errors = errors + 1;
            end
        end
    endtask

    task wait_for_copy;
        begin
            cycles = 0;
            while (!copy_done && cycles < 2000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (!copy_done) begin
                $display("ERROR: no copy_done");
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        commands = $fopen({`BUILD, "/commands.txt"}, "r");
        out = $fopen({`BUILD, "/actual.txt"}, "w");
        if (commands == 0 || out == 0) begin
            $display("ERROR: cannot open the command or result file");
            $finish;
        end
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        ended = 1'b0;
        while (!ended) begin
            code = $fscanf(commands, "%d", opcode);
            if (code != 1) begin
                $display("ERROR: unreadable command");
                errors = errors + 1;
                ended = 1'b1;
            end else begin
                case (opcode)
                    0: begin
                        code = $fscanf(commands, "%h", f1);
                        repeat (f1) @(posedge clk);
                    end
                    1: begin
                        code = $fscanf(commands, "%h %h %h %h %h %h %h", f1, f2, f3, f4, f5, f6, f7);
                        avg_valid   <= 1'b1;
                        avg_antenna <= f1[3:0];
                        avg_group   <= f2[7:0];
                        avg_last    <= f3[0];
                        avg_a_re    <= f4[16:0];
                        avg_a_im    <= f5[16:0];
                        avg_b_re    <= f6[16:0];
                        avg_b_im    <= f7[16:0];
                        @(posedge clk);
                        avg_valid <= 1'b0;
                        avg_last  <= 1'b0;
                    end
                    2: begin
                        sym_start <= 1'b1;
                        @(posedge clk);
                        sym_start <= 1'b0;
                    end
                    3: begin
                        sym_end <= 1'b1;
                        @(posedge clk);
                        sym_end <= 1'b0;
                        @(posedge clk);
                        if (cov_ready) begin
                            $display("ERROR: cov_ready high after sym_end");
                            errors = errors + 1;
                        end
                    end
                    4: begin
                        sym_abort <= 1'b1;
                        @(posedge clk);
                        sym_abort <= 1'b0;
                    end
                    5: begin
                        code = $fscanf(commands, "%h %h %h %h %h", f1, f2, f3, f4, f5);
                        fold_start_next <= 1'b1;
                        @(posedge clk);
                        fold_start_next <= 1'b0;
                        fold_start    <= 1'b1;
                        fold_user     <= f1[5:0];
                        fold_lambda   <= f2[16:0];
                        fold_valid    <= f3[0];
                        fold_exponent <= f4[5:0];
                        fold_max_r    <= f5[16:0];
                        @(posedge clk);
                        fold_start <= 1'b0;
                        ready_seen = 1'b0;
                        wait_for_fold;
                    end
                    6: begin
                        code = $fscanf(commands, "%h", f1);
                        copy_start <= 1'b1;
                        copy_user  <= f1[5:0];
                        @(posedge clk);
                        copy_start <= 1'b0;
                        wait_for_copy;
                    end
                    7: begin
                        cycles = 0;
                        while (!cov_ready && cycles < 5000) begin
                            @(posedge clk);
                            cycles = cycles + 1;
                        end
                        if (!cov_ready) begin
                            $display("ERROR: cov_ready stays low");
                            errors = errors + 1;
                        end
                    end
                    8: ended = 1'b1;
                    9: begin
                        code = $fscanf(commands, "%h %h %h %h %h %h", f1, f2, f3, f4, f5, f6);
                        fold_start_next <= 1'b1;
                        @(posedge clk);
                        fold_start_next <= 1'b0;
                        fold_start    <= 1'b1;
                        fold_user     <= f1[5:0];
                        fold_lambda   <= f2[16:0];
                        fold_valid    <= f3[0];
                        fold_exponent <= f4[5:0];
                        fold_max_r    <= f5[16:0];
                        @(posedge clk);
                        fold_start <= 1'b0;
                        repeat (f6) @(posedge clk);
                        rst <= 1'b1;
                        repeat (4) @(posedge clk);
                        if (cov_ready) begin
                            $display("ERROR: cov_ready high in reset");
                            errors = errors + 1;
                        end
                        rst <= 1'b0;
                    end
                    default: begin
                        $display("ERROR: unknown command %0d", opcode);
                        errors = errors + 1;
                        ended = 1'b1;
                    end
                endcase
            end
        end

        repeat (20) @(posedge clk);
        $display("cov_ready high in %0d cycles, its combinational form in %0d", ready_cycles,
                 reference_cycles);
        $fclose(out);
        $display("cov_tb: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
