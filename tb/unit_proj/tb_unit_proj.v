// Testbench of proj_top driven by a command script, recording every FIFO and read-port word for the model check.
`timescale 1ns / 1ps
`default_nettype none

module tb_unit_proj;

    parameter TONES = 64;

    localparam WAIT_LIMIT = 20000;      // clk_dp cycles for proj_ready, a commit or a basis copy
    localparam READ_LIMIT = 64;

    // CLOCK AND RESET
    reg clk_dp = 1'b0;
    always #4.0 clk_dp = ~clk_dp;

    reg  reset_request = 1'b1;
    wire rst_dp;

    cdc_reset_sync reset_sync (.clk(clk_dp), .rst_in(reset_request), .rst_out(rst_dp));

    integer cycle = 0;
    always @(posedge clk_dp)
        cycle = cycle + 1;

    // DEVICE UNDER TEST
    reg         ls_valid = 1'b0;
    reg  [9:0]  ls_tone = 10'd0;
    reg  [3:0]  ls_antenna = 4'd0;
    reg  [15:0] ls_a_re = 16'd0;
    reg  [15:0] ls_a_im = 16'd0;
    reg  [15:0] ls_b_re = 16'd0;
    reg  [15:0] ls_b_im = 16'd0;
    reg         sym_start = 1'b0;
    reg  [5:0]  sym_user = 6'd0;
    reg  [15:0] sym_symbol = 16'd0;
    reg         sym_end = 1'b0;
    reg         sym_abort = 1'b0;
    reg  [5:0]  proj_user = 6'd0;
    reg         proj_initial = 1'b0;
    reg         proj_bypass = 1'b0;
    reg  [15:0] proj_h2 = 16'd0;
    wire        proj_ready;
    wire        txa_we, txb_we;
    wire [35:0] txa_data, txb_data;
    reg         commit_start = 1'b0;
    reg  [5:0]  commit_user = 6'd0;
    reg         commit_queue = 1'b0;
    reg  [15:0] commit_h1 = 16'd0;
    reg  [15:0] commit_h2 = 16'd0;
    wire        commit_done;
    wire [7:0]  upd_out_addr;
    reg  [35:0] upd_out_data = 36'd0;
    wire        bqa_we, bqb_we;
    wire [35:0] bqa_data, bqb_data;
    reg         bcopy_start = 1'b0;
    reg  [5:0]  bcopy_user = 6'd0;
    reg         bcopy_initial = 1'b0;
    wire        bcopy_valid;
    wire [9:0]  bcopy_addr;
    wire [35:0] bcopy_data;
    wire        bcopy_done;
    reg         basis_rd_req = 1'b0;
    reg  [12:0] basis_rd_addr = 13'd0;
    wire        basis_rd_ack;
    wire [31:0] basis_rd_data;
    wire        energy_valid;
    wire [5:0]  energy_user;
    wire [47:0] energy_total;
    wire [47:0] energy_residual;

    proj_top #(.TONES(TONES)) dut (
        .clk_dp(clk_dp), .rst_dp(rst_dp),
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
        .energy_total(energy_total), .energy_residual(energy_residual));

    // ERRORS
    integer errors = 0;
    integer shown = 0;
    integer seed = 13;
    integer script;
    integer observed;
    integer status;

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

    // UPDATE OUTPUT BUFFER
    reg [35:0] out_buffer [0:255];

    always @(posedge clk_dp)
        upd_out_data <= out_buffer[upd_out_addr];

    // RECORDER
    reg bcopy_open = 1'b0;
    reg read_open = 1'b0;
    reg commit_open = 1'b0;

    reg rst_dp_last = 1'b0;

    always @(posedge clk_dp) begin
        if (txa_we)
            $fwrite(observed, "txa %x %0d\n", txa_data, cycle);
        if (txb_we)
            $fwrite(observed, "txb %x %0d\n", txb_data, cycle);
        if (energy_valid)
            $fwrite(observed, "energy %0d %0d %0d %0d\n", energy_user, energy_total,
                    energy_residual, cycle);
        if (bqa_we)
            $fwrite(observed, "bqa %x\n", bqa_data);
        if (bqb_we)
            $fwrite(observed, "bqb %x\n", bqb_data);
        if (bcopy_valid)
            $fwrite(observed, "bcopy %0d %x\n", bcopy_addr, bcopy_data);
        if (basis_rd_ack)
            $fwrite(observed, "read %0d %x\n", basis_rd_addr, basis_rd_data);

        if ((bcopy_valid || bcopy_done) && !bcopy_open)
            fail("basis copy output without a request", bcopy_addr, 0);
        if (basis_rd_ack && !read_open)
            fail("basis_rd_ack without a request", basis_rd_addr, 0);
        if (commit_done && !commit_open)
            fail("commit_done without a commit", 0, 0);

        // input events
        if (sym_start)
            $fwrite(observed, "event start %0d\n", cycle);
        if (ls_valid && ls_tone == TONES - 1 && ls_antenna == 4'd15)
            $fwrite(observed, "event last %0d\n", cycle);
        if (sym_end)
            $fwrite(observed, "event end %0d\n", cycle);
        if (sym_abort)
            $fwrite(observed, "event abort %0d\n", cycle);
        if (rst_dp && !rst_dp_last)
            $fwrite(observed, "event reset %0d\n", cycle);
        rst_dp_last <= rst_dp;
    end

    // B FIFO LEVEL
    // The specified level gains an entry with every pair and loses one in
    // every cycle without a pair. It is kept beside the level of proj_top,
    // and the high-water marks of both are written at the next symbol start.
    integer level = 0;
    integer level_high = 0;
    integer rtl_high = 0;
    reg     level_open = 1'b0;

    always @(posedge clk_dp) begin
        if (sym_start && level_open)
            $fwrite(observed, "level %0d %0d %0d\n", level_high, rtl_high, cycle);
        if (sym_start) begin
            level_open = 1'b1;
            level_high = 0;
            rtl_high   = 0;
        end
        if (rst_dp || sym_abort)
            level = 0;
        else if (ls_valid)
            level = level + 1;
        else if (level > 0)
            level = level - 1;
        if (level > level_high)
            level_high = level;
        if (dut.b_level > rtl_high)
            rtl_high = dut.b_level;
    end

    // Scheduler fields are valid only with sym_start; elsewhere they carry noise.
    reg sym_start_next = 1'b0;

    always @(posedge clk_dp) begin
        if (!sym_start_next) begin
            sym_user     <= $random(seed);
            sym_symbol   <= $random(seed);
            proj_user    <= $random(seed);
            proj_initial <= $random(seed);
            proj_bypass  <= $random(seed);
            proj_h2      <= $random(seed);
        end
    end

    // COMMIT ENGINE
    // Runs beside the script, so that a commit can land in the middle of a
    // symbol. A reset of clk_dp ends it, as it ends the scheduler's.
    reg         commit_go = 1'b0;
    reg  [5:0]  next_user;
    reg         next_queue;
    reg  [15:0] next_h1, next_h2;
    integer     commit_waited;

    always @(posedge clk_dp) begin
        if (commit_go && !commit_open) begin
            commit_start <= 1'b1;
            commit_user  <= next_user;
            commit_queue <= next_queue;
            commit_h1    <= next_h1;
            commit_h2    <= next_h2;
            commit_open  <= 1'b1;
            commit_waited = 0;
        end else begin
            commit_start <= 1'b0;
            commit_user  <= $random(seed);
            commit_queue <= $random(seed);
            commit_h1    <= $random(seed);
            commit_h2    <= $random(seed);
        end
        if (rst_dp) begin
            commit_open <= 1'b0;
            commit_go   = 1'b0;
        end else if (commit_open) begin
            commit_waited = commit_waited + 1;
            if (commit_done) begin
                commit_open <= 1'b0;
                commit_go   = 1'b0;
            end else if (commit_waited == WAIT_LIMIT) begin
                fail("no commit_done", next_user, 0);
                commit_open <= 1'b0;
                commit_go   = 1'b0;
            end
        end
    end

    task load_commit;
        input integer user, queue, h1, h2;
        integer index;
        reg [35:0] value;
        begin
            while (commit_go)
                @(posedge clk_dp);
            for (index = 0; index < 128; index = index + 1) begin
                status = $fscanf(script, "%h", value);
                if (status != 1) begin
                    $display("FAIL unit_proj: script ends inside a commit");
                    $finish;
                end
                out_buffer[index] = value;
            end
            for (index = 128; index < 256; index = index + 1)
                out_buffer[index] = {$random(seed), $random(seed)};
            next_user  = user;
            next_queue = queue;
            next_h1    = h1;
            next_h2    = h2;
            commit_go  = 1'b1;
        end
    endtask

    task wait_commit;
        begin
            while (commit_go)
                @(posedge clk_dp);
        end
    endtask

    // SYMBOLS
    integer first_tone_cycle = 0;

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (!proj_ready && waited < WAIT_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!proj_ready)
                fail("proj_ready stays low", waited, 0);
        end
    endtask

    task start_symbol;
        input integer user, symbol, initial_basis, bypass, h2, gap;
        begin
            wait_ready;
            sym_start_next = 1'b1;
            sym_start    <= 1'b1;
            sym_user     <= user;
            sym_symbol   <= symbol;
            proj_user    <= user;
            proj_initial <= initial_basis;
            proj_bypass  <= bypass;
            proj_h2      <= h2;
            @(posedge clk_dp);
            sym_start_next = 1'b0;
            sym_start <= 1'b0;
            repeat (gap) @(posedge clk_dp);
            first_tone_cycle = cycle;
        end
    endtask

    // Makes tone t due now, so that the tones before it come back to back.
    task pace;
        input integer number;
        begin
            first_tone_cycle = cycle - (number * 336 + 9) / 10;
        end
    endtask

    // Tone t starts no earlier than 33.6 t cycles after the first. Its pairs
    // from antenna burst_from on come one a cycle, the earlier ones one every
    // two cycles.
    task tone;
        input integer number;
        input integer burst_from;
        integer antenna;
        reg [15:0] a_re, a_im, b_re, b_im;
        begin
            while ((cycle - first_tone_cycle) * 10 < number * 336)
                @(posedge clk_dp);
            for (antenna = 0; antenna < 16; antenna = antenna + 1) begin
                status = $fscanf(script, "%h %h %h %h", a_re, a_im, b_re, b_im);
                if (status != 4) begin
                    $display("FAIL unit_proj: bad tone line");
                    $finish;
                end
                ls_valid   <= 1'b1;
                ls_tone    <= number;
                ls_antenna <= antenna;
                ls_a_re    <= a_re;
                ls_a_im    <= a_im;
                ls_b_re    <= b_re;
                ls_b_im    <= b_im;
                @(posedge clk_dp);
                ls_valid <= 1'b0;
                if (antenna < burst_from)
                    @(posedge clk_dp);
            end
        end
    endtask

    task finish_symbol;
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

    // READ PORTS
    task basis_copy;
        input integer user, initial_basis;
        integer waited;
        begin
            bcopy_start   <= 1'b1;
            bcopy_user    <= user;
            bcopy_initial <= initial_basis;
            bcopy_open    = 1'b1;
            @(posedge clk_dp);
            bcopy_start <= 1'b0;
            waited = 0;
            while (!bcopy_done && waited < WAIT_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!bcopy_done)
                fail("no bcopy_done (user)", user, 0);
            @(posedge clk_dp);
            bcopy_open = 1'b0;
        end
    endtask

    task basis_read;
        input integer address;
        begin
            basis_rd_req  <= 1'b1;
            basis_rd_addr <= address;
            read_open     = 1'b1;
            @(posedge clk_dp);
            basis_rd_req <= 1'b0;
            wait_read(address);
        end
    endtask

    task wait_read;
        input integer address;
        integer waited;
        begin
            waited = 0;
            while (!basis_rd_ack && waited < READ_LIMIT) begin
                @(posedge clk_dp);
                waited = waited + 1;
            end
            if (!basis_rd_ack)
                fail("no basis_rd_ack within 64 cycles (address)", address, 0);
            @(posedge clk_dp);
            read_open = 1'b0;
        end
    endtask

    // A reset of clk_dp, then a basis read in the first cycle after it.
    task reset_read;
        input integer address;
        begin
            @(posedge clk_dp);
            reset_request <= 1'b1;
            while (!rst_dp) @(posedge clk_dp);
            reset_request <= 1'b0;
            @(negedge clk_dp);
            while (rst_dp) @(negedge clk_dp);
            basis_rd_req  = 1'b1;
            basis_rd_addr = address;
            read_open     = 1'b1;
            @(posedge clk_dp);
            #1 basis_rd_req = 1'b0;
            wait_read(address);
        end
    endtask

    // SCRIPT
    reg [8*12-1:0] command;
    reg [1023:0]   script_name;
    reg [1023:0]   observed_name;
    integer a0, a1, a2, a3, a4, a5;
    integer symbols = 0;

    initial begin
        if (!$value$plusargs("script=%s", script_name)
            || !$value$plusargs("observed=%s", observed_name)) begin
            $display("FAIL unit_proj: no +script or +observed");
            $finish;
        end
        script = $fopen(script_name, "r");
        observed = $fopen(observed_name, "w");
        if (script == 0 || observed == 0) begin
            $display("FAIL unit_proj: cannot open the script or the record");
            $finish;
        end

        #100 reset_request = 1'b0;
        repeat (10) @(posedge clk_dp);

        command = "";
        while (command != "finish") begin
            status = $fscanf(script, "%s", command);
            if (status != 1) begin
                $display("FAIL unit_proj: script ends without finish");
                $finish;
            end
            if (command == "start") begin
                status = $fscanf(script, "%d %d %d %d %d %d", a0, a1, a2, a3, a4, a5);
                start_symbol(a0, a1, a2, a3, a4, a5);
                symbols = symbols + 1;
            end else if (command == "tone") begin
                status = $fscanf(script, "%d %d", a0, a1);
                tone(a0, a1 ? 0 : 16);
            end else if (command == "split") begin
                status = $fscanf(script, "%d %d", a0, a1);
                tone(a0, 16 - a1);
            end else if (command == "end") begin
                finish_symbol(1'b0);
            end else if (command == "abort") begin
                finish_symbol(1'b1);
            end else if (command == "commit") begin
                status = $fscanf(script, "%d %d %d %d", a0, a1, a2, a3);
                load_commit(a0, a1, a2, a3);
            end else if (command == "wait_commit") begin
                wait_commit;
            end else if (command == "bcopy") begin
                status = $fscanf(script, "%d %d", a0, a1);
                basis_copy(a0, a1);
            end else if (command == "read") begin
                status = $fscanf(script, "%d", a0);
                basis_read(a0);
            end else if (command == "pace") begin
                status = $fscanf(script, "%d", a0);
                pace(a0);
            end else if (command == "delay") begin
                status = $fscanf(script, "%d", a0);
                repeat (a0) @(posedge clk_dp);
            end else if (command == "reset") begin
                status = $fscanf(script, "%d", a0);
                reset_read(a0);
            end else if (command != "finish") begin
                $display("FAIL unit_proj: unknown command %0s", command);
                $finish;
            end
        end

        wait_commit;
        wait_ready;
        repeat (3000) @(posedge clk_dp);
        if (level_open)
            $fwrite(observed, "level %0d %0d %0d\n", level_high, rtl_high, cycle);
        $fclose(observed);
        $display("symbols %0d", symbols);
        if (errors == 0)
            $display("PASS unit_proj testbench checks");
        else
            $display("FAIL unit_proj testbench checks: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
