// Covariance accumulator: six lanes of partial sums, the fold into the store and the copy out.
`timescale 1ns / 1ps
`default_nettype none

module cov_top (
    input  wire        clk_dp,
    input  wire        rst_dp,

    input  wire        avg_valid,
    input  wire [7:0]  avg_group,
    input  wire [3:0]  avg_antenna,
    input  wire [16:0] avg_a_re,
    input  wire [16:0] avg_a_im,
    input  wire [16:0] avg_b_re,
    input  wire [16:0] avg_b_im,
    input  wire        avg_last,
    input  wire        sym_start,
    input  wire        sym_end,
    input  wire        sym_abort,
    output reg         cov_ready = 1'b0,

    input  wire        fold_start,
    input  wire        fold_start_next,        // fold_start in the next cycle
    input  wire [5:0]  fold_user,
    input  wire [16:0] fold_lambda,
    input  wire        fold_valid,
    input  wire [5:0]  fold_exponent,
    input  wire [16:0] fold_max_r,
    output reg         fold_done = 1'b0,
    output reg  [5:0]  fold_new_exponent = 6'd0,
    output reg  [16:0] fold_new_max_r = 17'd0,

    input  wire        copy_start,
    input  wire [5:0]  copy_user,
    output reg         copy_valid = 1'b0,
    output reg  [9:0]  copy_addr = 10'd0,
    output reg  [35:0] copy_data = 36'd0,
    output reg         copy_done = 1'b0
);

    localparam LANES = 6;
    localparam DRAIN = 5'd24;              // longer than the lane pipelines

    // RESET DISTRIBUTION
    // The control and every lane take their own registered copy of rst_dp, because one
    // reset net across the six lanes missed timing. The unit leaves reset a cycle later.
    wire             rst;
    wire [LANES-1:0] rst_lane;

    reset_tree #(.COPIES(LANES + 1), .DEPTH(1)) resets (
        .clk(clk_dp), .rst_in(rst_dp), .rst_out({rst_lane, rst}));

    // INPUT REGISTERS
    reg        in_valid = 1'b0;
    reg [3:0]  in_antenna = 4'd0;
    reg        in_group_zero = 1'b0;
    reg [67:0] in_data = 68'd0;

    always @(posedge clk_dp) begin
        in_valid      <= avg_valid & ~rst;
        in_antenna    <= avg_antenna;
        in_group_zero <= (avg_group == 8'd0);
        in_data       <= {avg_a_re, avg_a_im, avg_b_re, avg_b_im};
    end

    // VECTOR BUFFERS
    reg [1:0] full = 2'b00;
    reg [1:0] buffer_first = 2'b00;
    reg       write_buffer = 1'b0;
    reg       read_buffer = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */ // read by the testbench only
    reg       overrun = 1'b0;              // a group arrived with both buffers taken
    /* verilator lint_on UNUSEDSIGNAL */

    // LANE WRITE PORT
    // Each lane registers the write and address itself, because they reach
    // 34 LUT RAM cells per lane. The data is one register for all six lanes,
    // which write it in the cycle after vec_we.
    wire       vec_we = in_valid;
    wire [4:0] vec_addr = {write_buffer, in_antenna};
    reg [67:0] vec_data = 68'd0;

    always @(posedge clk_dp)
        vec_data <= in_data;

    // GROUP ENGINE
    reg       running = 1'b0;
    reg [6:0] step_count = 7'd0;
    reg       acc_pre = 1'b0, acc_step = 1'b0;
    reg       acc_buffer = 1'b0, acc_first = 1'b0;
    reg [4:0] drain = 5'd0;

    wire      group_complete = in_valid & (in_antenna == 4'd15);
    wire      group_finish = running & (step_count == 7'd88);
    wire      group_begin = full[read_buffer] & (~running | group_finish);
    wire      next_begin = full[~read_buffer] & group_finish;

    always @(posedge clk_dp) begin
        if (rst) begin
            full         <= 2'b00;
            write_buffer <= 1'b0;
            read_buffer  <= 1'b0;
            overrun      <= 1'b0;
            running      <= 1'b0;
            step_count   <= 7'd0;
            acc_pre      <= 1'b0;
            acc_step     <= 1'b0;
            drain        <= 5'd0;
        end else begin
            if (in_valid & full[write_buffer])
                overrun <= 1'b1;

            if (group_complete) begin
                buffer_first[write_buffer] <= in_group_zero;
                write_buffer               <= ~write_buffer;
            end

            // one preamble cycle, then entries 0 to 87
            acc_pre  <= 1'b0;
            acc_step <= 1'b0;
            if (group_finish) begin
                read_buffer <= ~read_buffer;
                running     <= 1'b0;
            end
            if (group_finish ? next_begin : group_begin) begin
                running    <= 1'b1;
                step_count <= 7'd0;
                acc_pre    <= 1'b1;
                acc_buffer <= group_finish ? ~read_buffer : read_buffer;
                acc_first  <= buffer_first[group_finish ? ~read_buffer : read_buffer];
            end else if (running & ~group_finish) begin
                step_count <= step_count + 7'd1;
                acc_step   <= 1'b1;
            end

            // The buffer is free once its last entry has been read.
            full <= (full | ({1'b0, group_complete} << write_buffer))
                  & ~({1'b0, group_finish} << read_buffer);

            if (running | acc_pre | acc_step)
                drain <= DRAIN;
            else if (drain != 5'd0)
                drain <= drain - 5'd1;
        end
    end

    reg accumulating = 1'b0;

    always @(posedge clk_dp)
        accumulating <= running | (full != 2'b00) | (drain != 5'd0) | in_valid | avg_valid;

    // SYMBOL STATE
    // The partial sums of an ended symbol are kept until they are folded.
    // Nothing is done at sym_start or sym_abort, because group 0 of the
    // next symbol overwrites every partial sum, and avg_last is not needed
    // because max_s comes from a scan of the finished sums.
    reg sums_held = 1'b0;

    wire unused_events = sym_start | sym_abort | avg_last;

    // FOLD AND COPY CONTROL
    localparam S_IDLE   = 3'd0;
    localparam S_WAIT   = 3'd1;
    localparam S_STEP   = 3'd2;
    localparam S_DRAIN  = 3'd3;
    localparam S_SEARCH = 3'd4;
    localparam S_MAX_R  = 3'd5;
    localparam S_DONE   = 3'd6;
    localparam S_COPY   = 3'd7;

    reg [2:0]  state = S_IDLE;
    reg        copy_pending = 1'b0;
    reg [5:0]  copy_owner = 6'd0;
    reg        fold_pending = 1'b0;
    reg [5:0]  request_user = 6'd0;
    reg [16:0] request_lambda = 17'd0;
    reg [5:0]  request_exponent = 6'd0;
    reg [16:0] request_max_r = 17'd0;

    reg [5:0]  user = 6'd0;
    reg [16:0] lambda = 17'd0;
    reg [5:0]  exponent = 6'd0;
    reg [16:0] stored_max_r = 17'd0;

    reg        scanning = 1'b0;
    reg        scan_step = 1'b0;
    reg        fold_step = 1'b0;
    reg        fold_phase = 1'b0;
    reg        copy_step = 1'b0;
    reg [2:0]  copy_lane = 3'd0;
    reg [6:0]  rd_k = 7'd0;
    reg        rd_last = 1'b0;             // rd_k is 87
    reg [5:0]  rd_user = 6'd0;
    reg [4:0]  count = 5'd0;
    reg        drained = 1'b0;
    reg [5:0]  lane_token = 6'd0;
    reg        compare_r = 1'b0;
    reg        greater_r = 1'b0;
    reg [16:0] largest_r = 17'd0;
    reg [17*LANES-1:0] maxima_r = {17*LANES{1'b0}};
    reg        search_start = 1'b0;
    wire       search_done;
    reg [9:0]  copy_count = 10'd0;

    wire [41*LANES-1:0] lane_max_s;
    wire [17*LANES-1:0] lane_max_r;
    wire        lane_copy_valid [0:LANES-1];
    wire [35:0] lane_copy_data [0:LANES-1];

    always @(posedge clk_dp) begin
        fold_done    <= 1'b0;
        search_start <= 1'b0;
        if (rst) begin
            state        <= S_IDLE;
            sums_held    <= 1'b0;
            copy_pending <= 1'b0;
            fold_pending <= 1'b0;
            scan_step    <= 1'b0;
            fold_step    <= 1'b0;
            copy_step    <= 1'b0;
        end else begin
            if (sym_end)
                sums_held <= 1'b1;
            if (copy_start) begin
                copy_pending <= 1'b1;
                copy_owner   <= copy_user;
            end
            if (fold_start) begin
                fold_pending     <= 1'b1;
                request_user     <= fold_user;
                request_lambda   <= fold_valid ? fold_lambda : 17'd0;
                request_exponent <= fold_valid ? fold_exponent : 6'd0;
                request_max_r    <= fold_valid ? fold_max_r : 17'd0;
            end

            case (state)
                S_IDLE: begin
                    rd_k    <= 7'd0;
                    rd_last <= 1'b0;
                    if (fold_pending) begin
                        fold_pending <= fold_start;
                        user         <= request_user;
                        lambda       <= request_lambda;
                        exponent     <= request_exponent;
                        stored_max_r <= request_max_r;
                        state        <= S_WAIT;
                    end else if (copy_pending) begin
                        copy_pending <= copy_start;
                        rd_user      <= copy_owner;
                        copy_lane    <= 3'd0;
                        copy_step    <= 1'b1;
                        state        <= S_COPY;
                    end
                end

                // the last group must be in the partial sums
                S_WAIT: begin
                    if (~accumulating) begin
                        scanning   <= 1'b1;
                        rd_user    <= user;
                        fold_phase <= 1'b0;
                        scan_step  <= 1'b1;
                        state      <= S_STEP;
                    end
                end

                // two cycles an entry, I then Q, for the scan and the fold
                S_STEP: begin
                    fold_phase <= ~fold_phase;
                    if (fold_phase) begin
                        rd_k    <= rd_k + 7'd1;
                        rd_last <= (rd_k == 7'd86);
                        if (rd_last) begin
                            scan_step <= 1'b0;
                            fold_step <= 1'b0;
                            count     <= 5'd0;
                            drained   <= 1'b0;
                            state     <= S_DRAIN;
                        end
                    end
                end

                S_DRAIN: begin
                    count   <= count + 5'd1;
                    drained <= (count == DRAIN - 5'd1);
                    if (drained) begin
                        maxima_r   <= lane_max_r;
                        largest_r  <= 17'd0;
                        lane_token <= 6'd1;
                        compare_r  <= 1'b0;
                        if (scanning) begin
                            search_start <= 1'b1;
                            state        <= S_SEARCH;
                        end else begin
                            state <= S_MAX_R;
                        end
                    end
                end

                S_SEARCH: begin
                    rd_k    <= 7'd0;
                    rd_last <= 1'b0;
                    if (search_done) begin
                        scanning   <= 1'b0;
                        fold_phase <= 1'b0;
                        fold_step  <= 1'b1;
                        state      <= S_STEP;
                    end
                end

                S_MAX_R: begin
                    compare_r <= ~compare_r;
                    greater_r <= (maxima_r[16:0] > largest_r);
                    if (compare_r) begin
                        if (greater_r)
                            largest_r <= maxima_r[16:0];
                        maxima_r   <= maxima_r >> 17;
                        lane_token <= lane_token << 1;
                        if (lane_token[LANES-1])
                            state <= S_DONE;
                    end
                end

                S_DONE: begin
                    fold_done      <= 1'b1;
                    fold_new_max_r <= largest_r;
                    sums_held      <= sym_end;
                    state          <= S_IDLE;
                end

                // lane by lane, 88 words each
                S_COPY: begin
                    rd_k    <= rd_k + 7'd1;
                    rd_last <= (rd_k == 7'd86);
                    if (rd_last) begin
                        rd_k      <= 7'd0;
                        rd_last   <= 1'b0;
                        copy_lane <= copy_lane + 3'd1;
                        if (copy_lane == LANES - 1) begin
                            copy_step <= 1'b0;
                            state     <= S_IDLE;
                        end
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // EXPONENT SEARCH
    // Every step decision comes from a register, because this logic sits
    // between the lanes and its wires are long.
    localparam E_IDLE    = 3'd0;
    localparam E_MAX_S   = 3'd1;
    localparam E_PRODUCT = 3'd2;
    localparam E_SCALE   = 3'd3;
    localparam E_ADD     = 3'd4;
    localparam E_CARRY   = 3'd5;
    localparam E_LENGTH  = 3'd6;
    localparam E_PARAMS  = 3'd7;

    reg [2:0]  search = E_IDLE;
    reg [1:0]  param_step = 2'd0;
    reg [5:0]  search_token = 6'd0;
    reg        compare_s = 1'b0;
    reg        greater_s = 1'b0;
    reg        taking_max = 1'b0;
    reg [40:0] largest_s = 41'd0;
    reg [41*LANES-1:0] maxima_s = {41*LANES{1'b0}};
    reg [33:0] multiplicand = 34'd0;
    reg [16:0] multiplier = 17'd0;
    reg [17:0] product_token = 18'd0;
    reg [33:0] product = 34'd0;
    reg [80:0] scaled = 81'd0;
    reg        scale_up = 1'b0;
    reg [5:0]  shift_count = 6'd0;
    reg        scale_done = 1'b0;
    reg [81:0] bound = 82'd0;
    reg        carry = 1'b0;
    reg [6:0]  length = 7'd0;
    reg [5:0]  new_exponent = 6'd0;
    reg [7:0]  exponent_base = 8'd0;       // E - 17
    reg signed [7:0] shift_signed = 8'sd0;
    reg [7:0]  shift_left = 8'd0;
    reg [16:0] lambda_shifted = 17'd0;
    reg        left_negative = 1'b0;
    reg        left_too_far = 1'b0;
    reg        right_too_far = 1'b0;
    reg        search_finish = 1'b0;

    reg [16:0] fold_lambda_eff = 17'd0;
    reg [5:0]  fold_shift_r = 6'd0;
    reg [5:0]  fold_shift_s = 6'd0;
    reg        fold_clear = 1'b0;

    wire [6:0] length_over = length - 7'd17;

    // The state and the finish strobe take the reset. The datapath
    // registers below do not, so that their enables decode the state alone
    // and the control's reset copy stays off them.
    always @(posedge clk_dp) begin
        search_finish <= 1'b0;
        if (rst) begin
            search     <= E_IDLE;
            taking_max <= 1'b0;
        end else begin
            case (search)
                E_IDLE:
                    if (search_start) begin
                        taking_max <= 1'b1;
                        search     <= E_MAX_S;
                    end
                E_MAX_S:
                    if (compare_s & search_token[LANES-1]) begin
                        taking_max <= 1'b0;
                        search     <= E_PRODUCT;
                    end
                E_PRODUCT:
                    if (product_token[17])
                        search <= E_SCALE;
                E_SCALE:
                    if (scale_done)
                        search <= E_ADD;
                E_ADD:
                    search <= E_CARRY;
                E_CARRY:
                    search <= E_LENGTH;
                E_LENGTH:
                    if (bound[81])
                        search <= E_PARAMS;
                E_PARAMS:
                    if (param_step == 2'd2) begin
                        search_finish <= 1'b1;
                        search        <= E_IDLE;
                    end
                default:
                    search <= E_IDLE;
            endcase
        end
    end

    always @(posedge clk_dp) begin
        case (search)
            E_IDLE: begin
                search_token <= 6'd1;
                compare_s    <= 1'b0;
            end

            // The lane maxima are loaded side by side and shifted out,
            // two cycles each so that the compare has its own cycle.
            E_MAX_S: begin
                compare_s     <= ~compare_s;
                multiplicand  <= {17'd0, lambda};
                multiplier    <= stored_max_r;
                product       <= 34'd0;
                product_token <= 18'd1;
                if (compare_s)
                    search_token <= search_token << 1;
            end

            // lambda max_r by shift and add
            E_PRODUCT: begin
                if (multiplier[0])
                    product <= product + multiplicand;
                multiplicand  <= multiplicand << 1;
                multiplier    <= multiplier >> 1;
                product_token <= product_token << 1;
                scale_up      <= (exponent >= 6'd17);
                shift_count   <= (exponent >= 6'd17) ? exponent - 6'd17 : 6'd17 - exponent;
                scale_done    <= (exponent == 6'd17);
                exponent_base <= {2'b00, exponent} - 8'd17;
                scaled        <= {47'd0, product};
            end

            // floor(lambda max_r 2^E / 2^17)
            E_SCALE: begin
                if (~scale_done) begin
                    scaled      <= scale_up ? scaled << 1 : scaled >> 1;
                    shift_count <= shift_count - 6'd1;
                    scale_done  <= (shift_count == 6'd1);
                end
            end

            // A one below the bound stops the length count at zero.
            E_ADD: begin
                {carry, bound[41:1]} <= {1'b0, scaled[40:0]} + {1'b0, largest_s};
                bound[81:42]         <= scaled[80:41];
                bound[0]             <= 1'b1;
            end

            E_CARRY: begin
                bound[81:42] <= bound[81:42] + {39'd0, carry};
                length       <= 7'd81;
            end

            E_LENGTH: begin
                if (bound[81]) begin
                    if (length <= 7'd17)
                        new_exponent <= 6'd0;
                    else if (length_over > 7'd63)
                        new_exponent <= 6'd63;
                    else
                        new_exponent <= length_over[5:0];
                    param_step <= 2'd0;
                end else begin
                    bound  <= bound << 1;
                    length <= length - 7'd1;
                end
            end

            // A left shift of lambda m is folded into lambda, because
            // lambda max_r 2^shift stays below 2^17 in that case.
            E_PARAMS: begin
                param_step     <= param_step + 2'd1;
                shift_signed   <= $signed({2'b00, new_exponent} - exponent_base);
                shift_left     <= exponent_base - {2'b00, new_exponent};
                lambda_shifted <= lambda << shift_left[4:0];
                left_negative  <= shift_signed < 0;
                left_too_far   <= shift_left > 8'd17;
                right_too_far  <= shift_signed > 8'sd36;
                if (param_step == 2'd2) begin
                    if (left_negative) begin
                        fold_lambda_eff <= left_too_far ? 17'd0 : lambda_shifted;
                        fold_clear      <= left_too_far | (lambda == 17'd0);
                        fold_shift_r    <= 6'd0;
                    end else begin
                        fold_lambda_eff <= lambda;
                        fold_clear      <= (lambda == 17'd0);
                        fold_shift_r    <= right_too_far ? 6'd36 : shift_signed[5:0];
                    end
                    fold_shift_s      <= (new_exponent > 6'd42) ? 6'd42 : new_exponent;
                    fold_new_exponent <= new_exponent;
                end
            end

            default: ;
        endcase
    end

    // The largest lane maximum is kept apart from the search decode, so its
    // enable comes from three flip-flops.
    always @(posedge clk_dp) begin
        greater_s <= (maxima_s[40:0] > largest_s);
        if (search_start) begin
            maxima_s  <= lane_max_s;
            largest_s <= 41'd0;
        end else if (taking_max & compare_s) begin
            if (greater_s)
                largest_s <= maxima_s[40:0];
            maxima_s <= maxima_s >> 41;
        end
    end

    assign search_done = search_finish;

    // LANES
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cov_lane #(.LANE(lane)) lane_unit (
                .clk(clk_dp),
                .rst(rst_lane[lane]),
                .vec_we(vec_we),
                .vec_addr(vec_addr),
                .vec_data(vec_data),
                .acc_pre(acc_pre),
                .acc_step(acc_step),
                .acc_buffer(acc_buffer),
                .acc_first(acc_first),
                .rd_k(rd_k),
                .rd_user(rd_user),
                .scan_step(scan_step),
                .fold_step(fold_step),
                .fold_phase(fold_phase),
                .fold_clear(fold_clear),
                .fold_lambda(fold_lambda_eff),
                .fold_shift_r(fold_shift_r),
                .fold_shift_s(fold_shift_s),
                .copy_step(copy_step & (copy_lane == lane)),
                .max_s(lane_max_s[41*lane +: 41]),
                .max_r(lane_max_r[17*lane +: 17]),
                .copy_valid(lane_copy_valid[lane]),
                .copy_data(lane_copy_data[lane])
            );
        end
    endgenerate

    // COPY OUTPUT
    reg        merged_valid;
    reg [35:0] merged_data;
    integer    index;

    always @* begin
        merged_valid = 1'b0;
        merged_data  = 36'd0;
        for (index = 0; index < LANES; index = index + 1)
            if (lane_copy_valid[index]) begin
                merged_valid = 1'b1;
                merged_data  = merged_data | lane_copy_data[index];
            end
    end

    always @(posedge clk_dp) begin
        copy_done <= 1'b0;
        copy_data <= merged_data;
        if (rst) begin
            copy_valid <= 1'b0;
            copy_count <= 10'd0;
        end else begin
            copy_valid <= merged_valid;
            copy_done  <= copy_valid & (copy_addr == 10'd527);
            if (merged_valid) begin
                copy_addr  <= copy_count;
                copy_count <= (copy_count == 10'd527) ? 10'd0 : copy_count + 10'd1;
            end
        end
    end

    // READY
    // cov_ready is registered from the terms that decide the control's next
    // state, and from the scheduler's fold_start_next, so it is already low in
    // the cycle in which fold_start arrives. It can rise a cycle later than the
    // control becomes idle.
    always @(posedge clk_dp)
        cov_ready <= ~rst_dp & ~sym_end & ~sums_held & (state == S_IDLE) & ~copy_start
                     & ~copy_pending & ~fold_start & ~fold_pending & ~fold_start_next;

endmodule

`default_nettype wire
