// Testbench for the merge and sequence removal behind two receive FIFOs.
`timescale 1ns / 1ps
`default_nettype none

module tb_merge #(
    parameter TONES = 64
);

    localparam TABLE_WORDS = 16 * TONES;
    localparam STREAM_WORDS = 262144;

    // CLOCKS
    reg clk_dp = 1'b0;
    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    always #4.000 clk_dp = ~clk_dp;
    always #4.166 clk_a = ~clk_a;
    always #4.167 clk_b = ~clk_b;

    reg rst_dp = 1'b1;

    // STIMULUS FILES
    reg [63:0] ops_a [0:STREAM_WORDS-1];
    reg [63:0] ops_b [0:STREAM_WORDS-1];
    reg [15:0] config_mem [0:63];
    reg [31:0] table_mem [0:TABLE_WORDS-1];
    reg [15:0] hold_mem [0:15];
    integer    control_file, log_file, scanned;
    integer    stream_enable_setting, ready_toggle, reset_cycle;

    // RECEIVE FIFOS
    wire        full_a, full_b, hold_wa, hold_wb;
    reg         wr_en_a = 1'b0, wr_en_b = 1'b0;
    reg         wr_rst_a = 1'b1, wr_rst_b = 1'b1;
    reg  [35:0] wr_data_a = 36'd0, wr_data_b = 36'd0;
    wire [35:0] rxa_data, rxb_data;
    wire        rxa_empty, rxb_empty, rxa_hold, rxb_hold, rxa_rd, rxb_rd;
    wire [10:0] level_wa, level_wb, level_ra, level_rb;

    cdc_fifo #(.WIDTH(36), .ADDR(10)) fifo_a (
        .wr_clk(clk_a), .wr_rst(wr_rst_a), .wr_en(wr_en_a), .wr_data(wr_data_a),
        .wr_full(full_a), .wr_level(level_wa), .wr_hold(hold_wa),
        .rd_clk(clk_dp), .rd_rst(rst_dp), .rd_en(rxa_rd), .rd_data(rxa_data),
        .rd_empty(rxa_empty), .rd_level(level_ra), .rd_hold(rxa_hold));

    cdc_fifo #(.WIDTH(36), .ADDR(10)) fifo_b (
        .wr_clk(clk_b), .wr_rst(wr_rst_b), .wr_en(wr_en_b), .wr_data(wr_data_b),
        .wr_full(full_b), .wr_level(level_wb), .wr_hold(hold_wb),
        .rd_clk(clk_dp), .rd_rst(rst_dp), .rd_en(rxb_rd), .rd_data(rxb_data),
        .rd_empty(rxb_empty), .rd_level(level_rb), .rd_hold(rxb_hold));

    // UNITS UNDER TEST
    reg         cov_ready = 1'b1;
    reg         proj_ready = 1'b1;
    reg         sched_ready = 1'b1;
    reg         stream_enable = 1'b0;
    wire [5:0]  config_user;
    wire [15:0] config_data = config_mem[config_user];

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
        .rxa_data(rxa_data), .rxa_empty(rxa_empty), .rxa_hold(rxa_hold), .rxa_rd(rxa_rd),
        .rxb_data(rxb_data), .rxb_empty(rxb_empty), .rxb_hold(rxb_hold), .rxb_rd(rxb_rd),
        .cov_ready(cov_ready), .proj_ready(proj_ready), .sched_ready(sched_ready),
        .stream_enable(stream_enable), .merge_timeout(16'd500),
        .config_user(config_user), .config_data(config_data),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_warmup(merge_warmup),
        .merge_valid(merge_valid), .merge_tone(merge_tone), .merge_antenna(merge_antenna),
        .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .count_failed(count_failed), .count_unpaired(count_unpaired),
        .count_stalled(count_stalled), .count_disabled(count_disabled));

    reg         table_access = 1'b0, table_write = 1'b0;
    reg  [3:0]  table_sequence = 4'd0;
    reg  [9:0]  table_tone = 10'd0;
    reg  [31:0] table_wdata = 32'd0;
    wire        table_ack;
    wire [31:0] table_rdata;

    wire        ls_valid, avg_valid, avg_last, sym_start, sym_end, sym_abort;
    wire [9:0]  ls_tone;
    wire [3:0]  ls_antenna, avg_antenna;
    wire [15:0] ls_a_re, ls_a_im, ls_b_re, ls_b_im, sym_symbol;
    wire [7:0]  avg_group;
    wire [16:0] avg_a_re, avg_a_im, avg_b_re, avg_b_im;
    wire [5:0]  sym_user;

    seq_remove #(.TONES(TONES)) dut_seq (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .merge_start(merge_start), .merge_user(merge_user), .merge_symbol(merge_symbol),
        .merge_sequence(merge_sequence), .merge_valid(merge_valid), .merge_tone(merge_tone),
        .merge_antenna(merge_antenna), .merge_a_re(merge_a_re), .merge_a_im(merge_a_im),
        .merge_b_re(merge_b_re), .merge_b_im(merge_b_im),
        .merge_end(merge_end), .merge_abort(merge_abort),
        .table_access(table_access), .table_write(table_write),
        .table_sequence(table_sequence), .table_tone(table_tone), .table_wdata(table_wdata),
        .table_ack(table_ack), .table_rdata(table_rdata),
        .ls_valid(ls_valid), .ls_tone(ls_tone), .ls_antenna(ls_antenna),
        .ls_a_re(ls_a_re), .ls_a_im(ls_a_im), .ls_b_re(ls_b_re), .ls_b_im(ls_b_im),
        .avg_valid(avg_valid), .avg_group(avg_group), .avg_antenna(avg_antenna),
        .avg_a_re(avg_a_re), .avg_a_im(avg_a_im), .avg_b_re(avg_b_re), .avg_b_im(avg_b_im),
        .avg_last(avg_last),
        .sym_start(sym_start), .sym_user(sym_user), .sym_symbol(sym_symbol),
        .sym_end(sym_end), .sym_abort(sym_abort));

    // LINK DRIVERS
    reg     loaded = 1'b0;
    reg     done_a = 1'b0, done_b = 1'b0;
    integer index_a = 0, index_b = 0;
    integer wait_a = 0, wait_b = 0;

    always @(posedge clk_a) begin
        wr_en_a <= 1'b0;
        if (wait_a > 0) begin
            wait_a <= wait_a - 1;
        end else if (!loaded || done_a) begin
            wr_en_a <= 1'b0;
        end else if (ops_a[index_a][63:60] == 4'd2) begin
            wr_rst_a <= 1'b1;
            wait_a   <= ops_a[index_a][59:36];
            index_a  <= index_a + 1;
        end else if (wr_rst_a) begin
            wr_rst_a <= 1'b0;
        end else if (!hold_wa) begin
            case (ops_a[index_a][63:60])
                4'd0: begin
                    if (full_a)
                        $fdisplay(log_file, "X link A FIFO full");
                    wr_en_a   <= 1'b1;
                    wr_data_a <= ops_a[index_a][35:0];
                end
                4'd1: wait_a <= ops_a[index_a][59:36] - 1;
                default: done_a <= 1'b1;
            endcase
            if (ops_a[index_a][63:60] != 4'd3)
                index_a <= index_a + 1;
        end
    end

    always @(posedge clk_b) begin
        wr_en_b <= 1'b0;
        if (wait_b > 0) begin
            wait_b <= wait_b - 1;
        end else if (!loaded || done_b) begin
            wr_en_b <= 1'b0;
        end else if (ops_b[index_b][63:60] == 4'd2) begin
            wr_rst_b <= 1'b1;
            wait_b   <= ops_b[index_b][59:36];
            index_b  <= index_b + 1;
        end else if (wr_rst_b) begin
            wr_rst_b <= 1'b0;
        end else if (!hold_wb) begin
            case (ops_b[index_b][63:60])
                4'd0: begin
                    if (full_b)
                        $fdisplay(log_file, "X link B FIFO full");
                    wr_en_b   <= 1'b1;
                    wr_data_b <= ops_b[index_b][35:0];
                end
                4'd1: wait_b <= ops_b[index_b][59:36] - 1;
                default: done_b <= 1'b1;
            endcase
            if (ops_b[index_b][63:60] != 4'd3)
                index_b <= index_b + 1;
        end
    end

    // READY PATTERN
    reg [15:0] lfsr = 16'hACE1;
    always @(posedge clk_dp) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (ready_toggle != 0) begin
            cov_ready  <= lfsr[3:0] != 4'd0;
            proj_ready <= lfsr[7:4] != 4'd0;
        end
    end

    // HELD STARTS
    // sched_ready is low until both halves of the n-th symbol have waited
    // hold_mem[n] cycles, counted from the merge's own terms.
    wire    both_waiting = dut_merge.both_ready & dut_merge.same_symbol & dut_merge.enabled;
    reg     waiting_seen = 1'b0;
    integer hold_index = 0, hold_cycles = 0;

    always @(posedge clk_dp) begin
        waiting_seen <= both_waiting;
        if (both_waiting && !sched_ready)
            hold_cycles = hold_cycles + 1;
        if (waiting_seen && !both_waiting) begin
            if (hold_cycles > 0)
                $fdisplay(log_file, "H %0d %0d %0d", hold_index, hold_cycles,
                          dut_merge.expired);
            hold_index = hold_index + 1;
            hold_cycles = 0;
        end
        sched_ready <= (hold_index > 15) || (hold_cycles >= hold_mem[hold_index]);
    end

    // LOG
    // Outputs are ignored while clk_dp is in reset, as every unit behind
    // them is in reset too.
    reg reset_seen = 1'b1;
    always @(posedge clk_dp) begin
        reset_seen <= rst_dp;
        if (rst_dp && !reset_seen && loaded)
            $fdisplay(log_file, "Z");
    end

    always @(posedge clk_dp) if (!rst_dp) begin
        if (sym_start)
            $fdisplay(log_file, "S %0d %0d", sym_user, sym_symbol);
        if (ls_valid)
            $fdisplay(log_file, "L %0d %0d %h %h %h %h", ls_tone, ls_antenna,
                      ls_a_re, ls_a_im, ls_b_re, ls_b_im);
        if (avg_valid)
            $fdisplay(log_file, "G %0d %0d %h %h %h %h %0d", avg_group, avg_antenna,
                      avg_a_re, avg_a_im, avg_b_re, avg_b_im, avg_last);
        if (sym_end)
            $fdisplay(log_file, "E");
        if (sym_abort)
            $fdisplay(log_file, "A");
        if (merge_start && (merge_warmup != config_mem[merge_user][15:8]))
            $fdisplay(log_file, "X warm-up %0d for user %0d", merge_warmup, merge_user);
        if (avg_last && !avg_valid)
            $fdisplay(log_file, "X avg_last without avg_valid");
        if (^{ls_valid, avg_valid, avg_last, sym_start, sym_end, sym_abort, rxa_rd, rxb_rd,
              merge_start, merge_valid, merge_end, merge_abort, count_failed, count_unpaired,
              count_stalled, count_disabled, table_ack} === 1'bx)
            $fdisplay(log_file, "X unknown control output");
        if (ls_valid && ^{ls_a_re, ls_a_im, ls_b_re, ls_b_im} === 1'bx)
            $fdisplay(log_file, "X unknown LS data");
        if (avg_valid && ^{avg_a_re, avg_a_im, avg_b_re, avg_b_im} === 1'bx)
            $fdisplay(log_file, "X unknown averaged data");
    end

    // EVENT COUNTS
    integer accepted = 0, failed = 0, unpaired = 0, stalled = 0, disabled = 0;
    always @(posedge clk_dp) begin
        accepted <= accepted + merge_end;
        failed   <= failed + count_failed;
        unpaired <= unpaired + count_unpaired;
        stalled  <= stalled + count_stalled;
        disabled <= disabled + count_disabled;
    end

    // HOST READS DURING TRAFFIC
    reg     reading = 1'b0;
    integer read_word = 5;

    always @(posedge clk_dp) begin
        if (reading && !rst_dp && !(done_a && done_b)) begin
            repeat (97) @(posedge clk_dp);
            table_access   <= 1'b1;
            table_write    <= 1'b0;
            table_sequence <= read_word / TONES;
            table_tone     <= read_word % TONES;
            @(posedge clk_dp);
            table_access <= 1'b0;
            while (!table_ack) @(posedge clk_dp);
            $fdisplay(log_file, "R %0d %h", read_word, table_rdata);
            read_word = (read_word + 211) % TABLE_WORDS;
        end
    end

    // SEQUENCE
    integer word, cycle;
    initial begin
        $readmemh("link_a.hex", ops_a);
        $readmemh("link_b.hex", ops_b);
        $readmemh("config.hex", config_mem);
        $readmemh("table.hex", table_mem);
        $readmemh("holds.hex", hold_mem);
        control_file = $fopen("control.txt", "r");
        scanned = $fscanf(control_file, "%d %d %d", stream_enable_setting, ready_toggle,
                          reset_cycle);
        if (scanned != 3) begin
            $display("FAIL: control.txt unparsed");
            $finish;
        end
        log_file = $fopen("log.txt", "w");

        repeat (10) @(posedge clk_dp);
        rst_dp <= 1'b0;
        repeat (10) @(posedge clk_dp);

        // table load and read-back
        for (word = 0; word < TABLE_WORDS; word = word + 1) begin
            table_access   <= 1'b1;
            table_write    <= 1'b1;
            table_sequence <= word / TONES;
            table_tone     <= word % TONES;
            table_wdata    <= table_mem[word];
            @(posedge clk_dp);
            table_access <= 1'b0;
            while (!table_ack) @(posedge clk_dp);
        end
        for (word = 0; word < TABLE_WORDS; word = word + 37) begin
            table_access   <= 1'b1;
            table_write    <= 1'b0;
            table_sequence <= word / TONES;
            table_tone     <= word % TONES;
            @(posedge clk_dp);
            table_access <= 1'b0;
            while (!table_ack) @(posedge clk_dp);
            $fdisplay(log_file, "R %0d %h", word, table_rdata);
        end

        stream_enable <= stream_enable_setting[0];
        loaded <= 1'b1;
        reading <= 1'b1;

        cycle = 0;
        while (!(done_a && done_b) && cycle < 2000000) begin
            @(posedge clk_dp);
            cycle = cycle + 1;
            if (reset_cycle != 0 && cycle == reset_cycle) begin
                rst_dp <= 1'b1;
                repeat (20) @(posedge clk_dp);
                rst_dp <= 1'b0;
            end
        end
        if (cycle >= 2000000)
            $fdisplay(log_file, "X link drivers did not finish");
        repeat (4000) @(posedge clk_dp);

        $fdisplay(log_file, "C accepted %0d", accepted);
        $fdisplay(log_file, "C failed %0d", failed);
        $fdisplay(log_file, "C unpaired %0d", unpaired);
        $fdisplay(log_file, "C stalled %0d", stalled);
        $fdisplay(log_file, "C disabled %0d", disabled);
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
