// Unit testbench of one link receiver with its PHY, driven bit by bit from a command script.
`timescale 1ns / 1ps
`default_nettype none

module tb_unit_rx;

    localparam integer UI_PS = 2083;            // half period of the forwarded clock
    localparam integer FRAME_WORDS = 24776;
    localparam integer BLOCK_SAMPLES = 256;
    localparam integer READ_LIMIT = 512;
    localparam integer HISTORY = 64;            // whole bits of skew a pair can take

    // FORWARDED CLOCK
    // The clock is edge aligned with the data at the transmitter. A clock loss
    // holds it low.
    reg fwd_clk = 1'b0;
    reg clock_on = 1'b1;

    always begin
        #2.083;
        if (clock_on || fwd_clk)
            fwd_clk = ~fwd_clk;
    end

    reg clk_dp = 1'b0;
    always #4.0 clk_dp = ~clk_dp;

    // SCRIPT SETTINGS
    integer cycle = 0;
    integer index;
    integer skew_ps [0:3];
    integer random_pair [0:3];
    reg [127:0] forced [0:3];                   // taps at which the pair carries random bits
    integer bit_seed = 7;

    // WORD SOURCE
    // Training groups back to back, and a frame from the frame file in place
    // of a group when the script asks for one.
    reg  [15:0] frame_words [0:FRAME_WORDS - 1];
    reg  [15:0] word = 16'hFFFF;
    integer     bit_index = 0;                  // bit of the current word, 0 first
    integer     group_word = 0;
    integer     frame_position = -1;
    reg         frame_request = 1'b0;
    integer     frame_sent_cycle = -1;
    reg  [HISTORY - 1:0] lane_bits [0:3];       // newest bit in bit 0
    reg  [3:0]  next_bit = 4'd0;
    integer     pair;
    integer     draw;
    event       bits_ready;

    function [15:0] training(input integer position);
        case (position)
            0: training = 16'hFFFF;
            1: training = 16'h9999;
            2: training = 16'h4444;
            default: training = 16'hCCCC;
        endcase
    endfunction

    // Each pair's tap, followed from the DELAYF control pins.
    integer tap [0:3];

    always @(posedge fwd_clk or negedge fwd_clk) begin
        if (clock_on) begin
            if (bit_index == 0) begin
                if (frame_position >= 0) begin
                    word = frame_words[frame_position];
                    frame_position = frame_position + 1;
                    if (frame_position == FRAME_WORDS)
                        frame_position = -1;
                end else if (group_word == 0 && frame_request) begin
                    frame_request = 1'b0;
                    frame_sent_cycle = cycle;
                    word = frame_words[0];
                    frame_position = 1;
                end else begin
                    word = training(group_word);
                end
                group_word = (group_word + 1) % 4;
            end
            for (pair = 0; pair < 4; pair = pair + 1) begin
                lane_bits[pair] = {lane_bits[pair][HISTORY - 2:0], word[4 * pair + 3 - bit_index]};
                if (random_pair[pair] != 0 || forced[pair][tap[pair]]) begin
                    draw = $random(bit_seed);
                    lane_bits[pair][0] = draw[0];
                end
                next_bit[pair] = lane_bits[pair][skew_ps[pair] / UI_PS];
            end
            bit_index = (bit_index + 1) % 4;
            -> bits_ready;
        end
    end

    // Each pair leaves its bit the fraction of a UI of its skew after the
    // clock edge, always before the next edge.
    wire [3:0] rx_data;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pin
            reg      level = 1'b0;
            reg      value;
            realtime fraction;
            always @(bits_ready) begin
                value = next_bit[lane];
                fraction = (skew_ps[lane] % UI_PS) / 1000.0;
                // verilator lint_off ZERODLY
                #(fraction);
                // verilator lint_on ZERODLY
                level = value;
            end
            assign rx_data[lane] = level;
        end
    endgenerate

    // RECEIVER
    reg         rst_rx = 1'b1;
    reg         rst_dp = 1'b1;
    reg         div_reset = 1'b0;
    wire        clk_rx;
    wire [3:0]  bitslip, loadn, move, direction;
    wire [15:0] nibbles;
    wire        lock;

    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [19:0] bus_addr = 20'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    wire [35:0] fifo_data;
    wire        fifo_empty, fifo_hold;
    wire [10:0] fifo_level;
    wire        fifo_read = ~fifo_empty;

    lvds_rx_phy phy (
        .rx_clk(fwd_clk), .rx_data(rx_data), .eclk_stop(1'b0), .div_reset(div_reset),
        .clk_rx(clk_rx), .rst_rx(rst_rx), .bitslip(bitslip), .delay_loadn(loadn),
        .delay_move(move), .delay_direction(direction), .rx_nibbles(nibbles));

    link_rx_fifo receiver (
        .clk_rx(clk_rx), .rst_rx(rst_rx), .rx_nibbles(nibbles),
        .phy_bitslip(bitslip), .phy_delay_loadn(loadn), .phy_delay_move(move),
        .phy_delay_direction(direction), .rx_lock(lock),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ready(bus_ready), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .clk_dp(clk_dp), .rst_dp(rst_dp), .fifo_rd(fifo_read), .fifo_data(fifo_data),
        .fifo_empty(fifo_empty), .fifo_level(fifo_level), .fifo_hold(fifo_hold));

    // RECORD
    integer log_file;
    reg     locked = 1'b0;

    always @(posedge clk_rx) begin
        cycle <= cycle + 1;
        if (lock !== locked)
            $fdisplay(log_file, "L %0d %0d", cycle, lock);
        locked <= lock;
    end

    // TAPS
    // Each pair's tap is followed from the DELAYF pins. MOVE comes from a
    // clk_rx register, so its falling edge, where the DELAYF steps, is seen
    // at the next clk_rx edge. A MOVE pulse must be one cycle high with at
    // least seven low cycles after it.
    integer last_move [0:3];
    integer move_high [0:3];
    reg [3:0] move_seen = 4'd0;
    reg [3:0] direction_seen = 4'd0;
    integer lane_index;

    initial
        for (index = 0; index < 4; index = index + 1) begin
            tap[index] = 21;
            last_move[index] = -100;
            move_high[index] = 0;
        end

    always @(posedge clk_rx)
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
            if (!loadn[lane_index]) begin
                tap[lane_index] = 21;
            end else if (move_seen[lane_index] && !move[lane_index]) begin
                if (!direction_seen[lane_index] && tap[lane_index] != 127)
                    tap[lane_index] = tap[lane_index] + 1;
                else if (direction_seen[lane_index] && tap[lane_index] != 0)
                    tap[lane_index] = tap[lane_index] - 1;
                $fdisplay(log_file, "M %0d %0d %0d", cycle, lane_index, tap[lane_index]);
            end
            move_seen[lane_index] = move[lane_index];
            direction_seen[lane_index] = direction[lane_index];
            if (move[lane_index]) begin
                move_high[lane_index] = move_high[lane_index] + 1;
                if (move_high[lane_index] == 1 && cycle - last_move[lane_index] < 8)
                    $fdisplay(log_file, "E %0d step_gap %0d %0d", cycle, lane_index, cycle - last_move[lane_index]);
                if (move_high[lane_index] == 2)
                    $fdisplay(log_file, "E %0d move_wide %0d", cycle, lane_index);
                if (move_high[lane_index] == 1)
                    last_move[lane_index] = cycle;
            end else begin
                move_high[lane_index] = 0;
            end
        end

    // FIFO entries. Samples are compared here with the frame file and only
    // the closing entry is logged with the count and the mismatches.
    integer samples_seen = 0;
    integer sample_errors = 0;
    integer block_of, sample_in_block;
    reg [31:0] expected_sample;

    always @(posedge clk_dp)
        if (fifo_read) begin
            case (fifo_data[35:34])
                2'd1: begin
                    $fdisplay(log_file, "S %0d %08x", cycle, fifo_data[31:0]);
                    samples_seen = 0;
                    sample_errors = 0;
                end
                2'd0: begin
                    block_of = samples_seen / BLOCK_SAMPLES;
                    sample_in_block = samples_seen % BLOCK_SAMPLES;
                    expected_sample = {frame_words[5 + 516 * block_of + 4 + 2 * sample_in_block],
                                       frame_words[5 + 516 * block_of + 5 + 2 * sample_in_block]};
                    if (samples_seen >= 48 * BLOCK_SAMPLES || fifo_data[31:0] !== expected_sample)
                        sample_errors = sample_errors + 1;
                    samples_seen = samples_seen + 1;
                end
                default:
                    $fdisplay(log_file, "F %0d %0d %0d %0d", cycle, fifo_data[35:34], samples_seen, sample_errors);
            endcase
        end

    // REGISTER ACCESS
    reg  [1:0]  answer_status;
    reg  [31:0] answer_data;
    reg         quiet = 1'b0;               // polls log only their last read
    integer     address_setup = 3;
    integer     answer_cycle;
    integer     waited;

    // The register crossing changes the address when it launches a request
    // and raises valid after its two synchronizer stages and its valid
    // register, so the port sees the new address three cycles early at the
    // least. The bench does the same.
    task access(input write, input [19:0] address, input [31:0] data);
        begin
            @(posedge clk_rx);
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            repeat (address_setup) @(posedge clk_rx);
            bus_valid <= 1'b1;
            @(posedge clk_rx);
            bus_valid <= 1'b0;
            finish_access(write, address, data);
        end
    endtask

    // Waits for the answer of an access already presented and logs it.
    task finish_access(input write, input [19:0] address, input [31:0] data);
        begin
            waited = 0;
            while (!bus_ready && waited < READ_LIMIT) begin
                @(posedge clk_rx);
                waited = waited + 1;
            end
            answer_cycle = cycle;
            if (!bus_ready) begin
                answer_status = 2'd3;
                answer_data = 32'd0;
                $fdisplay(log_file, "E %0d no_answer %05x", cycle, address);
            end else begin
                answer_status = bus_status;
                answer_data = bus_rdata;
            end
            if (write)
                $fdisplay(log_file, "W %0d %05x %08x %0d", answer_cycle, address, data, answer_status);
            else if (!quiet)
                $fdisplay(log_file, "R %0d %05x %08x %0d", answer_cycle, address, answer_data, answer_status);
        end
    endtask

    // RESETS
    // A reset holds rst_rx for the given cycles, with LOADN following it in
    // the receiver. The optional access is presented in the first cycle
    // after the release.
    task soft_reset(input integer cycles, input integer with_access, input write,
                    input [19:0] address, input [31:0] data);
        begin
            @(posedge clk_rx);
            rst_rx <= 1'b1;
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            $fdisplay(log_file, "X %0d reset %0d", cycle, cycles);
            repeat (cycles) @(posedge clk_rx);
            release_reset(with_access, write, address, data);
        end
    endtask

    task release_reset(input integer with_access, input write, input [19:0] address,
                       input [31:0] data);
        begin
            rst_rx <= 1'b0;
            if (with_access != 0)
                bus_valid <= 1'b1;
            @(posedge clk_rx);
            $fdisplay(log_file, "X %0d released", cycle);
            if (with_access != 0) begin
                bus_valid <= 1'b0;
                finish_access(write, address, data);
            end
        end
    endtask

    // The clock stops, rst_rx rises without a clock as the supervision
    // asserts it, and after the clock returns the divider and then the reset
    // are released.
    task clock_loss(input integer nanoseconds, input integer cycles, input integer with_access,
                    input write, input [19:0] address, input [31:0] data);
        begin
            @(posedge clk_rx);
            $fdisplay(log_file, "X %0d loss %0d", cycle, nanoseconds);
            bus_write <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            clock_on = 1'b0;
            #(20.0);
            rst_rx = 1'b1;
            div_reset = 1'b1;
            #(nanoseconds * 1.0);
            clock_on = 1'b1;
            #(20.0);
            div_reset = 1'b0;
            repeat (cycles) @(posedge clk_rx);
            release_reset(with_access, write, address, data);
        end
    endtask

    // SCRIPT
    reg [8*16-1:0] command;
    reg [1023:0]   script_path, log_path, frame_path;
    integer        script;
    integer        status;
    integer        a0, a1, a2, a3, a4, a5;
    integer        start;
    reg            done;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            skew_ps[index] = 0;
            random_pair[index] = 0;
            forced[index] = 128'd0;
            lane_bits[index] = {HISTORY{1'b1}};
        end
        if (!$value$plusargs("script=%s", script_path) || !$value$plusargs("log=%s", log_path)
                || !$value$plusargs("frame=%s", frame_path)) begin
            $display("FAIL unit_rx: usage +script=FILE +frame=FILE +log=FILE");
            $finish;
        end
        if (!$value$plusargs("bit_seed=%d", bit_seed))
            bit_seed = 7;
        if (!$value$plusargs("address_setup=%d", address_setup))
            address_setup = 3;
        $readmemh(frame_path, frame_words);
        script = $fopen(script_path, "r");
        log_file = $fopen(log_path, "w");
        if (script == 0 || log_file == 0) begin
            $display("FAIL unit_rx: cannot open the script or the log");
            $finish;
        end

        done = 1'b0;
        while (!done) begin
            status = $fscanf(script, "%s", command);
            if (status != 1) begin
                $fdisplay(log_file, "E %0d script_ended", cycle);
                done = 1'b1;
            end else if (command == "skew") begin
                status = $fscanf(script, "%d %d", a0, a1);
                skew_ps[a0] = a1;
            end else if (command == "random") begin
                status = $fscanf(script, "%d %d", a0, a1);
                random_pair[a0] = a1;
            end else if (command == "force") begin
                status = $fscanf(script, "%d %d %d", a0, a1, a2);
                for (index = a1; index <= a2; index = index + 1)
                    forced[a0][index] = 1'b1;
            end else if (command == "unforce") begin
                status = $fscanf(script, "%d", a0);
                forced[a0] = 128'd0;
            end else if (command == "start") begin
                status = $fscanf(script, "%d", a0);
                repeat (a0) @(posedge clk_rx);
                rst_rx <= 1'b0;
                rst_dp <= 1'b0;
                @(posedge clk_rx);
                $fdisplay(log_file, "X %0d released", cycle);
            end else if (command == "wait") begin
                status = $fscanf(script, "%d", a0);
                repeat (a0) @(posedge clk_rx);
            end else if (command == "read") begin
                status = $fscanf(script, "%h", a0);
                access(1'b0, a0[19:0], 32'd0);
            end else if (command == "write") begin
                status = $fscanf(script, "%h %h", a0, a1);
                access(1'b1, a0[19:0], a1);
            end else if (command == "poll") begin
                // address, mask, value, limit in cycles
                status = $fscanf(script, "%h %h %h %d", a0, a1, a2, a3);
                start = cycle;
                quiet = 1'b1;
                access(1'b0, a0[19:0], 32'd0);
                while (((answer_data & a1) != a2 || answer_status != 2'd0) && cycle - start < a3)
                    access(1'b0, a0[19:0], 32'd0);
                quiet = 1'b0;
                if ((answer_data & a1) != a2 || answer_status != 2'd0)
                    $fdisplay(log_file, "E %0d poll_timeout %05x %08x %0d", cycle, a0, answer_data, answer_status);
                else
                    $fdisplay(log_file, "P %0d %05x %08x", answer_cycle, a0, answer_data);
            end else if (command == "lock") begin
                status = $fscanf(script, "%d", a0);
                start = cycle;
                while (!lock && cycle - start < a0)
                    @(posedge clk_rx);
                if (!lock)
                    $fdisplay(log_file, "E %0d lock_timeout", cycle);
            end else if (command == "probe") begin
                // logs whether lock is up within a0 cycles
                status = $fscanf(script, "%d", a0);
                start = cycle;
                while (!lock && cycle - start < a0)
                    @(posedge clk_rx);
                $fdisplay(log_file, "X %0d probe %0d", cycle, lock);
            end else if (command == "waittap") begin
                // pair, tap, limit: waits until the pair is at the tap
                status = $fscanf(script, "%d %d %d", a0, a1, a2);
                start = cycle;
                while (tap[a0] != a1 && cycle - start < a2)
                    @(posedge clk_rx);
                if (tap[a0] != a1)
                    $fdisplay(log_file, "E %0d tap_timeout %0d %0d", cycle, a0, a1);
            end else if (command == "frame") begin
                frame_request = 1'b1;
                while (frame_request)
                    @(posedge fwd_clk);
                $fdisplay(log_file, "X %0d frame", frame_sent_cycle);
            end else if (command == "reset") begin
                // cycles, access flag, write flag, address, data
                status = $fscanf(script, "%d %d %d %h %h", a0, a1, a2, a3, a4);
                soft_reset(a0, a1, a2[0], a3[19:0], a4);
            end else if (command == "loss") begin
                // nanoseconds, cycles, access flag, write flag, address, data
                status = $fscanf(script, "%d %d %d %d %h %h", a0, a1, a2, a3, a4, a5);
                clock_loss(a0, a1, a2, a3[0], a4[19:0], a5);
            end else if (command == "glitch") begin
                // MOVE of every pair held high for a0 cycles, then low for
                // a1 cycles and high for one, to show the pulse monitor fail
                status = $fscanf(script, "%d %d", a0, a1);
                @(posedge clk_rx);
                force direction = 4'h0;
                force move = 4'hF;
                repeat (a0) @(posedge clk_rx);
                force move = 4'h0;
                repeat (a1) @(posedge clk_rx);
                force move = 4'hF;
                @(posedge clk_rx);
                force move = 4'h0;
                @(posedge clk_rx);
                release move;
                release direction;
            end else if (command == "unanswered") begin
                // an access that never reaches the port, to show the time-out
                status = $fscanf(script, "%h", a0);
                finish_access(1'b0, a0[19:0], 32'd0);
            end else if (command == "mark") begin
                status = $fscanf(script, "%s", command);
                $fdisplay(log_file, "X %0d mark %0s", cycle, command);
            end else if (command == "finish") begin
                done = 1'b1;
            end else begin
                $fdisplay(log_file, "E %0d unknown_command %0s", cycle, command);
                done = 1'b1;
            end
        end
        $fdisplay(log_file, "DONE %0d", cycle);
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
