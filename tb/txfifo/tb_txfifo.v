// Testbench for the write side of both transmit FIFOs, with the refusal of either link shared.
`timescale 1ns / 1ps
`default_nettype none

module tb_txfifo;

    parameter BLOCKS = 6;

    localparam SAMPLES = BLOCKS * 256;
    localparam [1:0] KIND_SAMPLE = 2'd0, KIND_START = 2'd1, KIND_END = 2'd2;

    // CLOCKS
    // Each link has its own gated copy of the link clock, so one read side
    // can be stalled while the other runs.
    reg clk_link = 1'b0;
    reg clk_dp = 1'b0;
    always #4.1667 clk_link = ~clk_link;
    always #4.000  clk_dp = ~clk_dp;

    // A slowed link keeps one clock edge in four.
    reg run_a = 1'b1, run_b = 1'b1;
    reg run_a_next = 1'b1, run_b_next = 1'b1;
    reg slow_a = 1'b0;
    reg [1:0] slow_phase = 2'd0;
    always @(negedge clk_link) begin
        slow_phase <= slow_phase + 2'd1;
        run_a <= run_a_next & (~slow_a | slow_phase == 2'd0);
        run_b <= run_b_next;
    end
    wire clk_tx_a = clk_link & run_a;
    wire clk_tx_b = clk_link & run_b;

    // RESETS
    reg rst_dp = 1'b1;
    reg rst_tx_a = 1'b1, rst_tx_b = 1'b1;
    integer tx_reset_left = 8;
    integer dp_reset_left = 8;

    always @(posedge clk_link) begin
        if (tx_reset_left != 0)
            tx_reset_left <= tx_reset_left - 1;
        rst_tx_a <= (tx_reset_left != 0);
        rst_tx_b <= (tx_reset_left != 0);
    end

    always @(posedge clk_dp) begin
        if (dp_reset_left != 0)
            dp_reset_left <= dp_reset_left - 1;
        rst_dp <= (dp_reset_left != 0);
    end

    // UNITS UNDER TEST
    reg         sample_we = 1'b0, basis_we = 1'b0;
    reg  [35:0] sample_a = 36'd0, sample_b = 36'd0, basis_a = 36'd0, basis_b = 36'd0;
    wire        full_a, full_b, hold_a, hold_b, cut_a, cut_b;
    wire        basis_full_a, basis_full_b, basis_hold_a, basis_hold_b;
    wire [10:0] level_a, level_b;
    wire [9:0]  basis_level_a, basis_level_b;
    wire [15:0] word_a, word_b;

    reg         bus_valid_a = 1'b0, bus_valid_b = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    wire        bus_ready_a, bus_ready_b;
    wire [31:0] bus_rdata_a, bus_rdata_b;
    wire [1:0]  bus_status_a, bus_status_b;

    wire drop  = full_a | full_b;
    wire clear = hold_a | hold_b;

    link_tx_fifo #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(128)) link_a (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .sample_wr_en(sample_we), .sample_wr_data(sample_a), .sample_wr_full(full_a),
        .sample_wr_level(level_a), .sample_wr_hold(hold_a),
        .sample_drop(drop), .sample_clear(clear), .sample_cut(cut_a),
        .basis_wr_en(basis_we), .basis_wr_data(basis_a), .basis_wr_full(basis_full_a),
        .basis_wr_level(basis_level_a), .basis_wr_hold(basis_hold_a),
        .clk_tx(clk_tx_a), .rst_tx(rst_tx_a), .tx_nibbles(word_a),
        .bus_valid(bus_valid_a), .bus_write(1'b0), .bus_addr(bus_addr), .bus_wdata(32'd0),
        .bus_ready(bus_ready_a), .bus_rdata(bus_rdata_a), .bus_status(bus_status_a));

    link_tx_fifo #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(128)) link_b (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .sample_wr_en(sample_we), .sample_wr_data(sample_b), .sample_wr_full(full_b),
        .sample_wr_level(level_b), .sample_wr_hold(hold_b),
        .sample_drop(drop), .sample_clear(clear), .sample_cut(cut_b),
        .basis_wr_en(basis_we), .basis_wr_data(basis_b), .basis_wr_full(basis_full_b),
        .basis_wr_level(basis_level_b), .basis_wr_hold(basis_hold_b),
        .clk_tx(clk_tx_b), .rst_tx(rst_tx_b), .tx_nibbles(word_b),
        .bus_valid(bus_valid_b), .bus_write(1'b0), .bus_addr(bus_addr), .bus_wdata(32'd0),
        .bus_ready(bus_ready_b), .bus_rdata(bus_rdata_b), .bus_status(bus_status_b));

    // LOG
    reg [1023:0] log_path;
    integer      log_file;
    integer      case_number;
    integer      words_a = 0, words_b = 0;
    integer      cuts_a = 0, cuts_b = 0;
    reg          rst_tx_seen = 1'b1;

    initial begin
        if (!$value$plusargs("log=%s", log_path) || !$value$plusargs("case=%d", case_number)) begin
            $display("usage: +case=N +log=FILE");
            $finish;
        end
        log_file = $fopen(log_path, "w");
    end

    always @(posedge clk_tx_a) begin
        words_a <= words_a + 1;
        $fdisplay(log_file, "A %04x", word_a);
        rst_tx_seen <= rst_tx_a;
        if (rst_tx_seen & ~rst_tx_a)
            $fdisplay(log_file, "E release %0d", words_a);
    end

    always @(posedge clk_tx_b) begin
        words_b <= words_b + 1;
        $fdisplay(log_file, "B %04x", word_b);
    end

    // Both links must cut the same symbols in the same cycle.
    always @(posedge clk_dp) begin
        if (cut_a)
            cuts_a <= cuts_a + 1;
        if (cut_b)
            cuts_b <= cuts_b + 1;
        if (cut_a != cut_b)
            $fdisplay(log_file, "X links cut apart");
    end

    // REFUSAL RULE
    // Every offered word is judged by the rule of the interface: it is
    // refused when, two cycles earlier, either FIFO held 1,020 entries or
    // more or eight closes, or when either crossing held in the cycle before.
    // A refused word cuts its symbol on both links, an open symbol is also
    // cut when a crossing held, and a link gets an abort close for an open
    // symbol unless its own crossing holds. The write into each FIFO a cycle
    // later must be exactly what the rule gives.
    localparam [35:0] ABORT_ENTRY = {2'd3, 34'd0};
    reg  [10:0] level_a_1 = 11'd0, level_a_2 = 11'd0, level_b_1 = 11'd0, level_b_2 = 11'd0;
    reg  [4:0]  closes_a_1 = 5'd0, closes_a_2 = 5'd0, closes_b_1 = 5'd0, closes_b_2 = 5'd0;
    reg         hold_a_1 = 1'b1, hold_b_1 = 1'b1;
    reg         rule_open = 1'b0, rule_cutting = 1'b0;
    reg         want_a = 1'b0, want_b = 1'b0;
    reg  [35:0] want_entry_a = 36'd0, want_entry_b = 36'd0;
    integer     rule_refusals = 0, rule_cuts = 0;
    wire        rule_refuse = level_a_2 >= 11'd1020 || closes_a_2 >= 5'd8 || hold_a_1
                            || level_b_2 >= 11'd1020 || closes_b_2 >= 5'd8 || hold_b_1;
    wire        rule_clear  = hold_a_1 | hold_b_1;
    wire        word_close  = sample_a[35];
    wire        word_start  = sample_a[35:34] == KIND_START;
    wire        rule_cut    = ~rule_cutting & ((sample_we & rule_refuse) | (rule_open & rule_clear));

    always @(posedge clk_dp) begin
        if (link_a.samples.wr_en !== want_a || (want_a && link_a.samples.wr_data !== want_entry_a))
            $fdisplay(log_file, "X link A wrote %0d %09x, the rule gives %0d %09x", link_a.samples.wr_en,
                      link_a.samples.wr_data, want_a, want_entry_a);
        if (link_b.samples.wr_en !== want_b || (want_b && link_b.samples.wr_data !== want_entry_b))
            $fdisplay(log_file, "X link B wrote %0d %09x, the rule gives %0d %09x", link_b.samples.wr_en,
                      link_b.samples.wr_data, want_b, want_entry_b);
        if ((link_a.samples.wr_en & ~link_a.samples.wr_hold & link_a.samples.wr_level[10])
                | (link_a.closes.wr_en & ~link_a.closes.wr_hold & link_a.closes.wr_level[4])
                | (link_b.samples.wr_en & ~link_b.samples.wr_hold & link_b.samples.wr_level[10])
                | (link_b.closes.wr_en & ~link_b.closes.wr_hold & link_b.closes.wr_level[4]))
            $fdisplay(log_file, "X write into a full FIFO");

        want_a <= 1'b0;
        want_b <= 1'b0;
        want_entry_a <= ABORT_ENTRY;
        want_entry_b <= ABORT_ENTRY;
        if (rst_dp) begin
            rule_open    <= 1'b0;
            rule_cutting <= 1'b0;
        end else if (rule_cutting) begin
            rule_cutting <= ~(sample_we & word_close);
        end else if (rule_cut) begin
            rule_cuts    <= rule_cuts + 1;
            rule_open    <= 1'b0;
            rule_cutting <= ~(sample_we & word_close);
            want_a       <= rule_open & ~hold_a;
            want_b       <= rule_open & ~hold_b;
        end else if (sample_we) begin
            want_a       <= 1'b1;
            want_b       <= 1'b1;
            want_entry_a <= sample_a;
            want_entry_b <= sample_b;
            if (word_start)
                rule_open <= 1'b1;
            else if (word_close)
                rule_open <= 1'b0;
        end
        if (sample_we & rule_refuse)
            rule_refusals <= rule_refusals + 1;

        level_a_1  <= level_a;
        level_a_2  <= level_a_1;
        level_b_1  <= level_b;
        level_b_2  <= level_b_1;
        closes_a_1 <= link_a.closes.wr_level;
        closes_a_2 <= closes_a_1;
        closes_b_1 <= link_b.closes.wr_level;
        closes_b_2 <= closes_b_1;
        hold_a_1   <= hold_a;
        hold_b_1   <= hold_b;
    end

    // WRITER
    // Like the projection, the writer never waits for the FIFOs. A tone is 16
    // entries in a row and then 18 idle cycles, a little under the link rate.
    // With sparse set, the words come one every fourth cycle once link A's
    // FIFO holds 1,000 entries.
    reg        sparse = 1'b0;
    reg [10:0] sparse_mark = 11'd0;     // link A's highest level meanwhile

    always @(posedge clk_dp) begin
        if (sparse && !hold_a && level_a > sparse_mark)
            sparse_mark <= level_a;
    end

    function [15:0] sample_i(input link, input [15:0] number, input integer index);
        sample_i = {1'b0, link, number[2:0], index[10:0]};
    endfunction

    function [15:0] sample_q(input [15:0] number, input integer index);
        sample_q = {1'b0, number[3:0], ~index[10:0]};
    endfunction

    task put_sample;
        input [1:0]  kind;
        input [31:0] data_a;
        input [31:0] data_b;
        begin
            @(posedge clk_dp);
            sample_we <= 1'b1;
            sample_a  <= {kind, 2'b00, data_a};
            sample_b  <= {kind, 2'b00, data_b};
            @(posedge clk_dp);
            sample_we <= 1'b0;
            @(negedge clk_dp);
        end
    endtask

    task idle_dp(input integer cycles);
        repeat (cycles) @(posedge clk_dp);
    endtask

    task symbol_head(input [15:0] number);
        begin
            @(posedge clk_dp);
            sample_we <= 1'b1;
            sample_a  <= {KIND_START, 2'b00, 4'h1, 6'd0, number[5:0], number};
            sample_b  <= {KIND_START, 2'b00, 4'h1, 6'd0, number[5:0], number};
            @(posedge clk_dp);
            sample_a  <= {KIND_START, 2'b00, number + 16'h0100, 16'd0};
            sample_b  <= {KIND_START, 2'b00, number + 16'h0100, 16'd0};
            @(posedge clk_dp);
            sample_we <= 1'b0;
        end
    endtask

    // Trailer figures of a symbol, E_h in R0 to R2 and E_res in R4 to R6.
    function [47:0] energy(input [15:0] number);
        energy = {16'h1000 + number, 16'hA000 + number, 16'h5000 + number};
    endfunction

    function [47:0] residual(input [15:0] number);
        residual = {16'h0100 + number, 16'hC000 + number, 16'h0F00 + number};
    endfunction

    task symbol_body(input [15:0] number);
        integer index;
        reg [127:0] trailer;
        begin
            for (index = 0; index < SAMPLES; index = index + 1) begin
                @(posedge clk_dp);
                sample_we <= 1'b1;
                sample_a  <= {KIND_SAMPLE, 2'b00, sample_i(1'b0, number, index), sample_q(number, index)};
                sample_b  <= {KIND_SAMPLE, 2'b00, sample_i(1'b1, number, index), sample_q(number, index)};
                if (sparse && level_a >= 11'd1000) begin
                    @(posedge clk_dp);
                    sample_we <= 1'b0;
                    idle_dp(2);
                end else if (index % 16 == 15) begin
                    @(posedge clk_dp);
                    sample_we <= 1'b0;
                    idle_dp(17);
                end
            end

            trailer = {energy(number), 16'd0, residual(number), 16'd0};
            idle_dp(30);
            for (index = 0; index < 4; index = index + 1) begin
                @(posedge clk_dp);
                sample_we <= 1'b1;
                sample_a  <= {KIND_SAMPLE, 2'b00, trailer[127 - 32 * index -: 32]};
                sample_b  <= {KIND_SAMPLE, 2'b00, trailer[127 - 32 * index -: 32]};
            end

            @(posedge clk_dp);
            sample_we <= 1'b1;
            sample_a  <= {KIND_END, 34'd0};
            sample_b  <= {KIND_END, 34'd0};
            @(posedge clk_dp);
            sample_we <= 1'b0;
        end
    endtask

    task symbol(input [15:0] number);
        begin
            symbol_head(number);
            idle_dp(40);
            symbol_body(number);
        end
    endtask

    // One word every fourth cycle, so a frame takes 268 cycles to queue.
    task basis_word(input [1:0] kind, input [31:0] data_a, input [31:0] data_b);
        begin
            @(posedge clk_dp);
            basis_we <= 1'b1;
            basis_a  <= {kind, 2'b00, data_a};
            basis_b  <= {kind, 2'b00, data_b};
            @(posedge clk_dp);
            basis_we <= 1'b0;
            idle_dp(2);
        end
    endtask

    task basis_head(input [15:0] number);
        basis_word(KIND_START, {4'h2, 6'd0, number[5:0], number}, {4'h2, 6'd0, number[5:0], number});
    endtask

    task basis_rest(input [15:0] number);
        integer index;
        begin
            basis_word(KIND_START, {number + 16'h0007, 16'd0}, {number + 16'h0007, 16'd0});
            for (index = 0; index < 64; index = index + 1)
                basis_word(KIND_SAMPLE, {sample_i(1'b0, number, index), sample_q(number, index)},
                           {sample_i(1'b1, number, index), sample_q(number, index)});
            basis_word(KIND_END, 32'd0, 32'd0);
        end
    endtask

    task basis(input [15:0] number);
        begin
            basis_head(number);
            basis_rest(number);
        end
    endtask

    // TRANSMITTER RESETS AND STALLS
    task reset_tx(input integer cycles);
        begin
            @(posedge clk_link);
            tx_reset_left <= cycles;
        end
    endtask

    task reset_dp(input integer cycles);
        begin
            @(posedge clk_dp);
            dp_reset_left <= cycles;
            @(posedge clk_dp);
            @(posedge clk_dp);
            sample_we <= 1'b0;
            basis_we  <= 1'b0;
            wait (!rst_dp);
        end
    endtask

    // Wait until link A has sent a number of words of the frame under way.
    task wait_on_wire(input integer words);
        begin
            wait (link_a.transmitter.state != 3'd0);
            repeat (words) @(posedge clk_tx_a);
        end
    endtask

    // REGISTER READS
    task read_counters;
        integer address;
        begin
            for (address = 16; address < 20; address = address + 1) begin
                @(posedge clk_link);
                bus_addr    <= address;
                bus_valid_a <= 1'b1;
                bus_valid_b <= 1'b1;
                @(posedge clk_link);
                bus_valid_a <= 1'b0;
                bus_valid_b <= 1'b0;
                wait (bus_ready_a & bus_ready_b);
                $fdisplay(log_file, "R %02x %0d %0d %0d %0d", address, bus_status_a, bus_rdata_a,
                          bus_status_b, bus_rdata_b);
                @(posedge clk_link);
            end
        end
    endtask

    // CASES
    initial begin
        wait (!rst_dp && !rst_tx_a);
        idle_dp(200);
        case (case_number)
            // Link A stops reading in the middle of symbol 2 and stays stopped
            // through symbol 3. Symbol 2 is cut on both links at the word that
            // found link A's FIFO full, symbol 3 is refused at its START, and
            // symbol 4 is clean.
            0: begin
                symbol(1);
                idle_dp(2000);
                fork
                    symbol(2);
                    begin
                        wait_on_wire(600);
                        run_a_next = 1'b0;
                    end
                join
                idle_dp(2000);
                symbol(3);
                idle_dp(500);
                run_a_next = 1'b1;
                idle_dp(8000);
                symbol(4);
            end

            // clk_tx is reset while symbol 2 is on the wire, and again while
            // symbol 3 waits between its header and its first tone.
            1: begin
                symbol(1);
                idle_dp(2000);
                fork
                    symbol(2);
                    begin
                        wait_on_wire(900);
                        reset_tx(20);
                    end
                join
                idle_dp(2000);
                symbol_head(3);
                idle_dp(20);
                reset_tx(20);
                idle_dp(200);
                symbol_body(3);
                idle_dp(2000);
                symbol(4);
            end

            // Basis frames. Frames 11 and 12 queue behind symbol 2, and a
            // clk_dp reset cuts 11 on the wire and loses 12. Frames 14 and 15
            // queue behind symbol 3, and a clk_tx reset stops 14 on the wire
            // and loses 15. A second clk_tx reset falls between the two STARTs
            // of frame 17, which is then lost whole, and frame 18 waits out
            // the quiet time after that reset.
            2: begin
                symbol(1);
                basis(10);
                idle_dp(4000);
                fork
                    symbol(2);
                    begin
                        wait_on_wire(300);
                        basis(11);
                        basis(12);
                    end
                join
                wait (link_a.transmitter.from_basis && link_a.transmitter.state == 3'd2);
                repeat (40) @(posedge clk_tx_a);
                reset_dp(20);
                idle_dp(300);
                basis(13);
                idle_dp(1000);
                fork
                    symbol(3);
                    begin
                        wait_on_wire(300);
                        basis(14);
                        basis(15);
                    end
                join
                wait (link_a.transmitter.from_basis && link_a.transmitter.state == 3'd2);
                repeat (40) @(posedge clk_tx_a);
                reset_tx(20);
                idle_dp(100);
                basis_head(17);
                reset_tx(20);
                wait (basis_hold_a);
                wait (!basis_hold_a);
                basis_rest(17);
                basis(18);
                idle_dp(6000);
                symbol(4);
            end

            // clk_tx is reset while link A sends the trailer of symbol 2.
            // Basis frame 11, queued at once, waits out the quiet time.
            3: begin
                symbol(1);
                idle_dp(2000);
                fork
                    symbol(2);
                    begin
                        wait (link_a.transmitter.state == 3'd5);
                        repeat (3) @(posedge clk_tx_a);
                        reset_tx(20);
                    end
                join
                idle_dp(100);
                basis(11);
                idle_dp(4000);
                symbol(3);
            end

            // Link A reads at a quarter of the link rate from before symbol 2,
            // so its FIFO fills while its transmitter still takes entries, and
            // symbol 2 is cut on both links. In symbol 3 link A stops reading
            // as in case 0 and the words come sparse near the limit, so each
            // word meets a settled level. The word that would be entry 1,021
            // is refused and its abort close takes that entry, so link A's
            // FIFO peaks at 1,021. Symbol 4 is clean.
            4: begin
                symbol(1);
                idle_dp(2000);
                slow_a = 1'b1;
                fork
                    symbol(2);
                    begin
                        wait (cut_a);
                        slow_a = 1'b0;
                    end
                join
                idle_dp(4000);
                sparse = 1'b1;
                fork
                    symbol(3);
                    begin
                        wait_on_wire(600);
                        run_a_next = 1'b0;
                    end
                join
                sparse = 1'b0;
                idle_dp(500);
                run_a_next = 1'b1;
                idle_dp(8000);
                symbol(4);
            end

            default: $fdisplay(log_file, "X no case %0d", case_number);
        endcase
        idle_dp(12000);
        read_counters;
        $fdisplay(log_file, "C %0d %0d", cuts_a, cuts_b);
        $fdisplay(log_file, "N %0d %0d", rule_refusals, rule_cuts);
        $fdisplay(log_file, "M %0d", sparse_mark);
        $fdisplay(log_file, "DONE");
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
