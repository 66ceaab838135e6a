// Bit-serial source of one incoming link on its own drifting forwarded clock.
`timescale 1ps / 1ps
`default_nettype none

module tb_link_driver #(
    parameter NAME = "a"
) (
    input  wire        run,             // leave idle for the word file at a group boundary
    input  wire        clock_enable,    // low holds the clock pin low, words keep their times
    input  wire        corrupt,         // random bits on one pair
    input  wire [1:0]  corrupt_pair,
    output reg         link_clk = 1'b0,
    output wire [3:0]  link_data,
    output reg  [31:0] sent = 32'd0,    // words of the file sent
    output reg         done = 1'b0
);

    // SETTINGS
    // The bit period is kept in units of 1e-6 ps and summed exactly, so the
    // mean frequency holds over any run although every edge lands on a 1 ps
    // step. The offset moves linearly from ppb to ppb + drift_ppb over
    // drift_us and then stays.
    reg  [8*256-1:0] file_name, mark_name, log_name;
    integer          ppb = 0;
    integer          drift_ppb = 0;
    integer          drift_us = 1000;
    integer          file = 0, marks = 0, log = 0;
    integer          next_mark = -1;
    reg              have_file = 1'b0;

    initial begin
        if (NAME == "a") begin
            if (!$value$plusargs("link_a_ppb=%d", ppb)) ppb = 0;
            if (!$value$plusargs("link_a_drift_ppb=%d", drift_ppb)) drift_ppb = 0;
            if (!$value$plusargs("link_a_drift_us=%d", drift_us)) drift_us = 1000;
            have_file = $value$plusargs("link_a_in=%s", file_name);
            if ($value$plusargs("link_a_marks=%s", mark_name)) marks = $fopen(mark_name, "r");
            if ($value$plusargs("link_a_times=%s", log_name)) log = $fopen(log_name, "w");
        end else begin
            if (!$value$plusargs("link_b_ppb=%d", ppb)) ppb = 0;
            if (!$value$plusargs("link_b_drift_ppb=%d", drift_ppb)) drift_ppb = 0;
            if (!$value$plusargs("link_b_drift_us=%d", drift_us)) drift_us = 1000;
            have_file = $value$plusargs("link_b_in=%s", file_name);
            if ($value$plusargs("link_b_marks=%s", mark_name)) marks = $fopen(mark_name, "r");
            if ($value$plusargs("link_b_times=%s", log_name)) log = $fopen(log_name, "w");
        end
        if (have_file) begin
            file = $fopen(file_name, "r");
            if (file == 0) begin
                $display("ERROR: link %0s cannot open %0s", NAME, file_name);
                $finish;
            end
        end
        if (marks != 0 && $fscanf(marks, "%d\n", next_mark) != 1)
            next_mark = -1;
    end

    // PAIR SKEW
    // Each pair reaches its pin skew_ps after the clock edge that launches
    // it, through its own transport delay. The defaults stay inside the
    // +-250 ps of a real board and keep the build-time 21 taps at least
    // 375 ps inside every eye at a 300 ps edge window (tb/top/README.md).
    // +link_a_skew_ps=0,500,0,0 sets all four pairs of link A.
    integer         skew_ps [0:3];
    reg [8*64-1:0]  skew_text;

    // $sscanf in Verilator does not skip the leading zero bytes of a plusarg
    // string, so the list is parsed here.
    task automatic read_skews;
        integer position, count, value;
        reg [7:0] character;
        reg       digits, bad;
        begin
            count = 0;
            value = 0;
            digits = 1'b0;
            bad = 1'b0;
            for (position = 63; position >= 0; position = position - 1) begin
                character = skew_text[8 * position +: 8];
                if (character >= "0" && character <= "9") begin
                    value = value * 10 + (character - "0");
                    digits = 1'b1;
                end else if (character == "," && digits) begin
                    if (count < 4)
                        skew_ps[count] = value;
                    count = count + 1;
                    value = 0;
                    digits = 1'b0;
                end else if (character != 8'd0) begin
                    bad = 1'b1;
                end
            end
            if (digits && count < 4)
                skew_ps[count] = value;
            if (bad || !digits || count != 3) begin
                $display("ERROR: link %0s needs four skews in ps, as 0,110,220,60", NAME);
                $finish;
            end
            $display("link %0s pair skews %0d %0d %0d %0d ps", NAME,
                     skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3]);
        end
    endtask

    initial begin
        if (NAME == "a") begin
            skew_ps[0] = 0;   skew_ps[1] = 110; skew_ps[2] = 220; skew_ps[3] = 60;
            if ($value$plusargs("link_a_skew_ps=%s", skew_text))
                read_skews;
        end else begin
            skew_ps[0] = 170; skew_ps[1] = 120; skew_ps[2] = 250; skew_ps[3] = 30;
            if ($value$plusargs("link_b_skew_ps=%s", skew_text))
                read_skews;
        end
    end

    reg [3:0] launched = 4'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pair_delay
            localparam integer DEPTH = 16;
            reg [63:0] due [0:DEPTH - 1];
            reg        level [0:DEPTH - 1];
            reg        pin = 1'b0;
            integer    head = 0;
            integer    tail = 0;
            event      pushed;

            assign link_data[lane] = pin;

            // An event queue, because Verilator drops overlapping
            // intra-assignment delays.
            always @(posedge launched[lane] or negedge launched[lane]) begin
                if ((tail + 1) % DEPTH == head) begin
                    $display("ERROR: link %0s pair %0d skew queue overflow", NAME, lane);
                    $finish;
                end
                due[tail] = $time + skew_ps[lane];
                level[tail] = launched[lane];
                tail = (tail + 1) % DEPTH;
                -> pushed;
            end

            always begin
                if (head == tail) begin
                    @(pushed);
                end else begin
                    // A zero wait is skipped, because Verilator then loses
                    // the pin change on link_data.
                    if (due[head] > $time)
                        #(due[head] - $time);
                    pin = level[head];
                    head = (head + 1) % DEPTH;
                end
            end
        end
    endgenerate

    // EDGE TIMING
    localparam real NOMINAL_UNITS = 2083333333.333333;     // 1e-6 ps per bit at 480 Mb/s
    reg [63:0] edge_units = 64'd0;
    reg [63:0] step_units = 64'd2083333333;
    real       offset;

    task automatic next_edge;
        reg [63:0] due;
        begin
            edge_units = edge_units + step_units;
            due = edge_units / 64'd1000000;
            if (due > $time)
                #(due - $time);
        end
    endtask

    task automatic update_rate;
        real fraction;
        begin
            fraction = $realtime / (drift_us * 1.0e6);
            if (fraction > 1.0)
                fraction = 1.0;
            offset = (ppb + drift_ppb * fraction) * 1.0e-9;
            step_units = $rtoi(NOMINAL_UNITS / (1.0 + offset) + 0.5);
        end
    endtask

    // WORDS
    localparam [63:0] TRAINING = 64'hFFFF_9999_4444_CCCC;
    reg  [1:0]  group_slot = 2'd0;
    reg  [15:0] word = 16'hFFFF;
    reg         streaming = 1'b0;
    reg         gate = 1'b1;
    integer     bit_index, pair, got;
    integer     value;

    initial begin
        edge_units = $time * 64'd1000000;
        forever begin
            update_rate;

            // source of the next word
            if (!streaming && !done && run && have_file && group_slot == 2'd0)
                streaming = 1'b1;
            if (streaming) begin
                got = $fscanf(file, "%h\n", value);
                if (got == 1) begin
                    word = value[15:0];
                    case (word)
                        16'hFFFF: group_slot = 2'd1;
                        16'h9999: group_slot = 2'd2;
                        16'h4444: group_slot = 2'd3;
                        default:  group_slot = 2'd0;
                    endcase
                end else begin
                    streaming = 1'b0;
                    done = 1'b1;
                    $fclose(file);
                end
            end
            if (!streaming) begin
                word = TRAINING[63 - 16 * group_slot -: 16];
                group_slot = group_slot + 2'd1;
            end

            // four bits a pair, the first on a rising clock edge
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                next_edge;
                if (bit_index == 3 || bit_index == 1) begin
                    gate = clock_enable;
                    link_clk = gate;
                end else begin
                    link_clk = 1'b0;
                end
                for (pair = 0; pair < 4; pair = pair + 1)
                    launched[pair] = word[4 * pair + bit_index];
                if (corrupt)
                    launched[corrupt_pair] = $random;
            end

            if (streaming) begin
                if (log != 0 && sent == next_mark) begin
                    $fwrite(log, "%0d %0d\n", sent, $time);
                    if ($fscanf(marks, "%d\n", next_mark) != 1)
                        next_mark = -1;
                end
                sent = sent + 32'd1;
            end
        end
    end

endmodule

`default_nettype wire
