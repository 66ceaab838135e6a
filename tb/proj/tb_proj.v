// Development testbench of proj_top, driven by a command list from gen.py.
`timescale 1ns / 1ps
`default_nettype none

module tb_proj;

    reg clk = 1'b0;
    always #4 clk = ~clk;
    reg rst = 1'b1;

    // DUT PORTS
    reg         ls_valid = 1'b0;
    reg  [9:0]  ls_tone = 10'd0;
    reg  [3:0]  ls_antenna = 4'd0;
    reg  [15:0] ls_a_re = 16'd0, ls_a_im = 16'd0, ls_b_re = 16'd0, ls_b_im = 16'd0;
    reg         sym_start = 1'b0, sym_end = 1'b0, sym_abort = 1'b0;
    reg  [5:0]  sym_user = 6'd0;
    reg  [15:0] sym_symbol = 16'd0;
    reg  [5:0]  proj_user = 6'd0;
    reg         proj_initial = 1'b0, proj_bypass = 1'b0;
    reg  [15:0] proj_h2 = 16'd0;
    wire        proj_ready;
    wire        txa_we, txb_we;
    wire [35:0] txa_data, txb_data;
    reg         commit_start = 1'b0, commit_queue = 1'b0;
    reg  [5:0]  commit_user = 6'd0;
    reg  [15:0] commit_h1 = 16'd0, commit_h2 = 16'd0;
    wire        commit_done;
    wire [7:0]  upd_out_addr;
    reg  [35:0] upd_out_data = 36'd0;
    wire        bqa_we, bqb_we;
    wire [35:0] bqa_data, bqb_data;
    reg         bcopy_start = 1'b0, bcopy_initial = 1'b0;
    reg  [5:0]  bcopy_user = 6'd0;
    wire        bcopy_valid, bcopy_done;
    wire [9:0]  bcopy_addr;
    wire [35:0] bcopy_data;
    reg         basis_rd_req = 1'b0;
    reg  [12:0] basis_rd_addr = 13'd0;
    wire        basis_rd_ack;
    wire [31:0] basis_rd_data;
    wire        energy_valid;
    wire [5:0]  energy_user;
    wire [47:0] energy_total, energy_residual;

    proj_top #(.TONES(768)) dut (
        .clk_dp(clk), .rst_dp(rst),
        .ls_valid(ls_valid), .ls_tone(ls_tone), .ls_antenna(ls_antenna),
        .ls_a_re(ls_a_re), .ls_a_im(ls_a_im), .ls_b_re(ls_b_re), .ls_b_im(ls_b_im),
        .sym_start(sym_start), .sym_user(sym_user), .sym_symbol(sym_symbol),
        .sym_end(sym_end), .sym_abort(sym_abort),
        .proj_user(proj_user), .proj_initial(proj_initial), .proj_bypass(proj_bypass),
        .proj_h2(proj_h2), .proj_ready(proj_ready),
        .txa_we(txa_we), .txa_data(txa_data), .txa_level(11'd0), .txa_full(1'b0),
        .txb_we(txb_we), .txb_data(txb_data), .txb_level(11'd0), .txb_full(1'b0),
        .commit_start(commit_start), .commit_user(commit_user), .commit_queue(commit_queue),
        .commit_h1(commit_h1), .commit_h2(commit_h2), .commit_done(commit_done),
        .upd_out_addr(upd_out_addr), .upd_out_data(upd_out_data),
        .bqa_we(bqa_we), .bqa_data(bqa_data), .bqb_we(bqb_we), .bqb_data(bqb_data),
        .bcopy_start(bcopy_start), .bcopy_user(bcopy_user), .bcopy_initial(bcopy_initial),
        .bcopy_valid(bcopy_valid), .bcopy_addr(bcopy_addr), .bcopy_data(bcopy_data),
        .bcopy_done(bcopy_done),
        .basis_rd_req(basis_rd_req), .basis_rd_addr(basis_rd_addr),
        .basis_rd_ack(basis_rd_ack), .basis_rd_data(basis_rd_data),
        .energy_valid(energy_valid), .energy_user(energy_user),
        .energy_total(energy_total), .energy_residual(energy_residual)
    );

    // UPDATE OUTPUT BUFFER
    reg [35:0] upd_buffer [0:127];
    always @(posedge clk)
        upd_out_data <= upd_buffer[upd_out_addr[6:0]];

    // OUTPUT CHECKS
    wire [31:0] errors_txa, errors_txb, errors_bqa, errors_bqb, errors_copy, errors_energy;
    wire [31:0] seen_txa, seen_txb, seen_bqa, seen_bqb, seen_copy, seen_energy;

    proj_check #(.WIDTH(36), .NAME("txa")) check_txa (
        .clk(clk), .we(txa_we), .data(txa_data), .errors(errors_txa), .seen(seen_txa));
    proj_check #(.WIDTH(36), .NAME("txb")) check_txb (
        .clk(clk), .we(txb_we), .data(txb_data), .errors(errors_txb), .seen(seen_txb));
    proj_check #(.WIDTH(36), .NAME("bqa")) check_bqa (
        .clk(clk), .we(bqa_we), .data(bqa_data), .errors(errors_bqa), .seen(seen_bqa));
    proj_check #(.WIDTH(36), .NAME("bqb")) check_bqb (
        .clk(clk), .we(bqb_we), .data(bqb_data), .errors(errors_bqb), .seen(seen_bqb));
    proj_check #(.WIDTH(48), .NAME("bcopy")) check_copy (
        .clk(clk), .we(bcopy_valid), .data({2'b00, bcopy_addr, bcopy_data}),
        .errors(errors_copy), .seen(seen_copy));
    proj_check #(.WIDTH(104), .NAME("energy")) check_energy (
        .clk(clk), .we(energy_valid), .data({2'b00, energy_user, energy_total, energy_residual}),
        .errors(errors_energy), .seen(seen_energy));

    // TRAILER POSITION
    integer    symbol_tones [0:65535];
    integer    symbol_number;
    integer    symbol_last_pair [0:65535];
    reg        symbol_ended [0:65535];
    // Latched from the energy ports, so the trailer watch checks that the
    // trailer agrees with the ports. The values are checked against gen.py
    // by proj_check on both FIFO streams and on the ports.
    reg [31:0] trailer_word [0:3];
    wire [31:0] errors_watch_a, errors_watch_b, frames_a, frames_b, gap_a, gap_b;

    always @(posedge clk) begin
        if (energy_valid) begin
            trailer_word[0] <= energy_total[47:16];
            trailer_word[1] <= {energy_total[15:0], 16'd0};
            trailer_word[2] <= energy_residual[47:16];
            trailer_word[3] <= {energy_residual[15:0], 16'd0};
        end
    end

    trailer_watch #(.NAME("txa")) watch_a (
        .clk(clk), .we(txa_we), .data(txa_data), .errors(errors_watch_a), .frames(frames_a), .gap_max(gap_a));
    trailer_watch #(.NAME("txb")) watch_b (
        .clk(clk), .we(txb_we), .data(txb_data), .errors(errors_watch_b), .frames(frames_b), .gap_max(gap_b));

    // DESIGN ERROR WATCH
    integer errors = 0;
    reg     overrun_seen = 1'b0;
    integer cycle = 0;
    integer commits_started = 0, commits_done = 0, copies_started = 0, copies_done = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > 2000000) begin
            $display("FAIL proj_top: watchdog at cycle %0d", cycle);
            $finish;
        end
        if (!rst && |dut.lane_overrun && !overrun_seen) begin
            overrun_seen = 1'b1;
            errors = errors + 1;
                $display("ERROR cycle %0d: lane overrun %b, an input tone or output tone was lost",
                         cycle, dut.lane_overrun);
        end
        if (sym_start && !proj_ready) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: sym_start while proj_ready is low", cycle);
        end
        if (commit_done)
            commits_done = commits_done + 1;
        if (bcopy_done)
            copies_done = copies_done + 1;
    end

    // ENERGY WATCH
    // The b FIFO level is modelled from its write, take and flush, so an
    // overflow is seen even though the RTL level wraps.
    integer latches = 0, ends = 0, b_level = 0, b_high = 0, b_at_end = 0, b_at_end_max = 0;
    integer last_pair_cycle = 0, end_cycle = 0, latch_after_end = 0, latch_after_pair = 0;
    integer lane_watch;
    reg     overflow_seen = 1'b0, handoff_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            b_level = 0;
            latches = ends;
        end else begin
            if (dut.in0_kill)
                b_level = 0;
            else if (dut.b_write) begin
                if (b_level == 512 && !overflow_seen) begin
                    overflow_seen = 1'b1;
                    errors = errors + 1;
                    $display("ERROR cycle %0d: b FIFO written while it holds 512 entries", cycle);
                end
                b_level = b_level + 1;
            end else if (dut.b_take)
                b_level = b_level - 1;
            if (b_level > b_high)
                b_high = b_level;
            if (sym_start && latches != ends) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: symbol start with %0d ended symbols but %0d energy figures latched",
                         cycle, ends, latches);
            end
            if (sym_end && dut.input_active) begin
                ends = ends + 1;
                end_cycle = cycle;
                b_at_end = b_level;
                if (b_level > b_at_end_max)
                    b_at_end_max = b_level;
            end
            if (dut.finish_clamp) begin
                latches = latches + 1;
                $display("symbol %0d: %0d entries in the b FIFO at sym_end, figures latched %0d cycles after the last pair and %0d after sym_end",
                         symbol_number, b_at_end, cycle - last_pair_cycle, cycle - end_cycle);
                if (cycle - end_cycle > latch_after_end)
                    latch_after_end = cycle - end_cycle;
                if (cycle - last_pair_cycle > latch_after_pair)
                    latch_after_pair = cycle - last_pair_cycle;
            end
            for (lane_watch = 0; lane_watch < 8; lane_watch = lane_watch + 1)
                if (dut.lane_coefficient_valid[lane_watch] && dut.coefficient_pending[lane_watch] &&
                    !dut.discard && !handoff_seen) begin
                    handoff_seen = 1'b1;
                    errors = errors + 1;
                    $display("ERROR cycle %0d: lane %0d gave a coefficient before its last one was taken",
                             cycle, lane_watch);
                end
        end
    end

    // LANE USE
    reg     window = 1'b0;
    integer window_cycles = 0;
    integer busy [0:7];
    integer slots_max = 0;
    integer lane_index, slots;
    initial for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) busy[lane_index] = 0;

    always @(posedge clk) begin
        if (window) begin
            window_cycles = window_cycles + 1;
            if (dut.gen_lane[0].lane_unit.phase != 0) busy[0] = busy[0] + 1;
            if (dut.gen_lane[1].lane_unit.phase != 0) busy[1] = busy[1] + 1;
            if (dut.gen_lane[2].lane_unit.phase != 0) busy[2] = busy[2] + 1;
            if (dut.gen_lane[3].lane_unit.phase != 0) busy[3] = busy[3] + 1;
            if (dut.gen_lane[4].lane_unit.phase != 0) busy[4] = busy[4] + 1;
            if (dut.gen_lane[5].lane_unit.phase != 0) busy[5] = busy[5] + 1;
            if (dut.gen_lane[6].lane_unit.phase != 0) busy[6] = busy[6] + 1;
            if (dut.gen_lane[7].lane_unit.phase != 0) busy[7] = busy[7] + 1;
            slots = dut.gen_lane[0].lane_unit.slot_valid[0] + dut.gen_lane[0].lane_unit.slot_valid[1];
            if (slots > slots_max) slots_max = slots;
        end
    end

    // COMMANDS
    integer file, status, credit, mode;
    integer field [0:5];
    integer word_count, symbol_first, symbol_last;
    reg [8*4-1:0] command;
    reg [35:0]    basis_value;

    task step;
        begin
            @(posedge clk);
            #1;
            ls_valid     = 1'b0;
            sym_start    = 1'b0;
            sym_end      = 1'b0;
            sym_abort    = 1'b0;
            commit_start = 1'b0;
            bcopy_start  = 1'b0;
            basis_rd_req = 1'b0;
            credit       = credit + 10;
        end
    endtask

    task wait_cycles(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                step;
        end
    endtask

    task finish_run;
        integer index;
        begin
            index = 0;
            while (index < 20000 && !(check_txa.finished(0) && check_txb.finished(0) &&
                                      check_bqa.finished(0) && check_bqb.finished(0) &&
                                      check_copy.finished(0))) begin
                step;
                index = index + 1;
            end
            wait_cycles(200);
            if (!check_txa.finished(0)) begin errors = errors + 1; $display("ERROR txa list not used up"); end
            if (!check_txb.finished(0)) begin errors = errors + 1; $display("ERROR txb list not used up"); end
            if (!check_bqa.finished(0)) begin errors = errors + 1; $display("ERROR bqa list not used up"); end
            if (!check_bqb.finished(0)) begin errors = errors + 1; $display("ERROR bqb list not used up"); end
            if (!check_copy.finished(0)) begin errors = errors + 1; $display("ERROR bcopy list not used up"); end
            if (!check_energy.finished(0)) begin errors = errors + 1; $display("ERROR energy list not used up"); end
            if (frames_a != frames_b || frames_a != seen_energy) begin
                errors = errors + 1;
                $display("ERROR %0d and %0d frames with a trailer for %0d energy figures", frames_a, frames_b,
                         seen_energy);
            end
            if (commits_done != commits_started) begin
                errors = errors + 1;
                $display("ERROR %0d commits started, %0d done", commits_started, commits_done);
            end
            if (copies_done != copies_started) begin
                errors = errors + 1;
                $display("ERROR %0d basis copies started, %0d done", copies_started, copies_done);
            end
            errors = errors + errors_txa + errors_txb + errors_bqa + errors_bqb + errors_copy +
                     errors_energy + errors_watch_a + errors_watch_b;
            $display("entries txa %0d txb %0d bqa %0d bqb %0d bcopy %0d energy %0d",
                     seen_txa, seen_txb, seen_bqa, seen_bqb, seen_copy, seen_energy);
            $display("b FIFO: at most %0d entries, at most %0d at a symbol end", b_high, b_at_end_max);
            $display("cycles after the last pair: figures latched within %0d, trailer started within %0d",
                     latch_after_pair, watch_a.pair_gap_max);
            $display("cycles from sym_end to the figures latched, at most %0d", latch_after_end);
            $display("cycles from the last sample entry to the first trailer entry, at most %0d and %0d",
                     gap_a, gap_b);
            if (errors == 0)
                $display("PASS proj_top, %0d cycles", cycle);
            else
                $display("FAIL proj_top, %0d errors", errors);
            $finish;
        end
    endtask

    reg [1023:0] command_name;
    reg [8*8-1:0] plant_name;

    // PLANTED FAULTS
    // Each one must make its own check fail.
    initial begin
        if ($value$plusargs("plant=%s", plant_name)) begin
            $display("planted fault %0s", plant_name);
            case (plant_name)
                "fifo": begin
                    force dut.b_take = 1'b0;
                    #12000 release dut.b_take;
                end
                "trailer": force dut.all_sent = 1'b1;
                "ready":   force dut.proj_ready = 1'b1;
                "handoff": force dut.coefficient_half = 1'b0;
                default:   $display("ERROR unknown planted fault");
            endcase
        end
    end

    initial begin
        credit = 0;
        mode = 0;
        symbol_first = 0;
        symbol_last = 0;
        symbol_number = 0;
        if (!$value$plusargs("commands=%s", command_name)) begin
            $display("FAIL proj_top: no +commands=<file>");
            $finish;
        end
        file = $fopen(command_name, "r");
        if (file == 0) begin
            $display("FAIL proj_top: cannot open the command list");
            $finish;
        end
        wait_cycles(8);
        rst = 1'b0;
        step;
        while (!$feof(file)) begin
            command = 0;
            status = $fscanf(file, "%s", command);
            if (status != 1) begin
                if (!$feof(file)) begin
                    errors = errors + 1;
                    $display("ERROR unreadable command line");
                end
            end else case (command)
                "W": begin
                    status = $fscanf(file, "%h", field[0]);
                    wait_cycles(field[0]);
                end
                "Y": begin
                    word_count = 0;
                    while (!proj_ready && word_count < 20000) begin
                        step;
                        word_count = word_count + 1;
                    end
                    if (!proj_ready) begin
                        errors = errors + 1;
                        $display("ERROR cycle %0d: proj_ready low for 20,000 cycles", cycle);
                        finish_run;
                    end
                end
                "M": begin
                    status = $fscanf(file, "%h", mode);
                    credit = 21;
                end
                "S": begin
                    status = $fscanf(file, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
                    symbol_number = field[1];
                    symbol_tones[symbol_number] = 0;
                    symbol_ended[symbol_number] = 1'b0;
                    sym_start    = 1'b1;
                    sym_user     = field[0];
                    proj_user    = field[0];
                    sym_symbol   = field[1];
                    proj_initial = field[2];
                    proj_bypass  = field[3];
                    proj_h2      = field[4];
                    symbol_first = cycle;
                    step;
                end
                "P": begin
                    status = $fscanf(file, "%h %h %h %h %h %h",
                                     field[0], field[1], field[2], field[3], field[4], field[5]);
                    if (mode == 0)
                        while (credit < 21) step;
                    credit     = credit - 21;
                    if (field[1] == 15)
                        symbol_tones[symbol_number] = symbol_tones[symbol_number] + 1;
                    last_pair_cycle = cycle + 1;
                    symbol_last_pair[symbol_number] = cycle + 1;
                    ls_valid   = 1'b1;
                    ls_tone    = field[0];
                    ls_antenna = field[1];
                    ls_a_re    = field[2];
                    ls_a_im    = field[3];
                    ls_b_re    = field[4];
                    ls_b_im    = field[5];
                    step;
                end
                "E": begin
                    symbol_ended[symbol_number] = 1'b1;
                    sym_end = 1'b1;
                    step;
                end
                "X": begin
                    status = $fscanf(file, "%h", field[0]);
                    rst = 1'b1;
                    wait_cycles(field[0]);
                    rst = 1'b0;
                    step;
                end
                "A": begin
                    sym_abort = 1'b1;
                    step;
                end
                "C": begin
                    status = $fscanf(file, "%h %h %h %h", field[0], field[1], field[2], field[3]);
                    word_count = 0;
                end
                "D": begin
                    status = $fscanf(file, "%h", basis_value);
                    upd_buffer[word_count] = basis_value;
                    word_count = word_count + 1;
                end
                "G": begin
                    commit_start = 1'b1;
                    commit_user  = field[0];
                    commit_queue = field[1];
                    commit_h1    = field[2];
                    commit_h2    = field[3];
                    commits_started = commits_started + 1;
                    step;
                end
                "Q": begin
                    while (commits_done != commits_started) step;
                end
                "B": begin
                    status = $fscanf(file, "%h %h", field[0], field[1]);
                    bcopy_start   = 1'b1;
                    bcopy_user    = field[0];
                    bcopy_initial = field[1];
                    copies_started = copies_started + 1;
                    step;
                end
                "R": begin
                    status = $fscanf(file, "%h %h", field[0], field[1]);
                    basis_rd_req  = 1'b1;
                    basis_rd_addr = field[0];
                    step;
                    word_count = 0;
                    while (!basis_rd_ack && word_count < 64) begin
                        step;
                        word_count = word_count + 1;
                    end
                    if (!basis_rd_ack) begin
                        errors = errors + 1;
                        $display("ERROR host read of %h not answered within 64 cycles", field[0]);
                    end else if (basis_rd_data !== field[1]) begin
                        errors = errors + 1;
                        $display("ERROR host read of %h gave %h, expected %h", field[0], basis_rd_data, field[1]);
                    end
                end
                "U": begin
                    status = $fscanf(file, "%h", field[0]);
                    if (field[0] != 0) begin
                        window = 1'b1;
                    end else begin
                        window = 1'b0;
                        symbol_last = cycle;
                        $display("lane busy over %0d cycles: %0d %0d %0d %0d %0d %0d %0d %0d, input slots in use at most %0d",
                                 window_cycles, busy[0], busy[1], busy[2], busy[3], busy[4], busy[5], busy[6],
                                 busy[7], slots_max);
                    end
                end
                "F": begin
                    finish_run;
                end
                default: begin
                    errors = errors + 1;
                    $display("ERROR unknown command %0s", command);
                end
            endcase
        end
        $display("FAIL proj_top: command list ended without F");
        $finish;
    end

endmodule

`default_nettype wire
