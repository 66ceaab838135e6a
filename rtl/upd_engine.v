// Orthogonal iteration with modified Gram-Schmidt for one user's covariance.
`timescale 1ns / 1ps
`default_nettype none

module upd_engine #(
    parameter ITERATIONS = 3
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    output reg         done = 1'b0,
    output reg         replaced = 1'b0,   // pulse per degenerate column
    output reg  [9:0]  in_address = 10'd0,
    input  wire [35:0] in_data,           // one cycle after in_address
    output reg         out_enable = 1'b0,
    output reg  [8:0]  out_address = 9'd0,
    output reg  [35:0] out_data = 36'd0
);

    // PASS KINDS
    localparam [3:0] LOAD = 4'd0, PRODUCT = 4'd1, NORMALIZE = 4'd2, NORM = 4'd3, SEARCH = 4'd4,
                     FALLBACK = 4'd5, DOT = 4'd6, UPDATE = 4'd7, SCALE = 4'd8, STORE = 4'd9;

    // SEQUENCER STEPS
    localparam [4:0] S_IDLE = 5'd0, S_LOAD = 5'd1, S_PRODUCT = 5'd2, S_LENGTH = 5'd3,
                     S_NORMALIZE = 5'd4, S_NORM = 5'd5, S_NORM_HOLD = 5'd6, S_CHECK = 5'd7,
                     S_SEARCH = 5'd8, S_FALLBACK = 5'd9, S_COLUMN_DOT = 5'd10,
                     S_COLUMN_UPDATE = 5'd11, S_RSQRT = 5'd12, S_SCALE = 5'd13, S_DOT = 5'd14,
                     S_UPDATE = 5'd15, S_STORE = 5'd16;

    // Every pass waits this long after its last element, which covers the
    // deepest write (stage 9, then the write register) and the spill of a row of V.
    localparam [4:0] DRAIN = 5'd16;

    localparam [7:0]  LAST_ITERATION = ITERATIONS - 1;
    localparam [35:0] FALLBACK_WORD = {18'd8192, 18'd0};
    localparam [37:0] WEIGHT_LIMIT = 38'd2147483648;

    reg  [4:0]  step = S_IDLE;
    reg  [3:0]  kind = LOAD;
    reg  [9:0]  last_element = 10'd0;
    reg         launch = 1'b0;
    reg         running = 1'b0;
    reg  [9:0]  element = 10'd0;
    reg  [4:0]  drain = 5'd0;
    reg         pass_done = 1'b0;   // drain at 1

    reg  [1:0]  column = 2'd0;
    reg  [1:0]  source = 2'd0;
    reg  [3:0]  update_mask = 4'd0;
    reg         retried = 1'b0;
    reg         refine = 1'b0;      // second Gram-Schmidt pass of the column
    reg  [7:0]  iteration = 8'd0;
    reg  [7:0]  replaced_count = 8'd0;
    reg         found = 1'b0;
    reg  [4:0]  antenna = 5'd0;
    reg  [5:0]  shift_amount = 6'd0;
    reg  [55:0] shift_half = 56'd0;
    reg  [17:0] scale = 18'd0;
    reg         load_coefficients = 1'b0;
    reg         rsqrt_start = 1'b0;
    reg  [41:0] magnitude = 42'd0;
    reg  [41:0] window = 42'd0;
    reg  [41:0] norm = 42'd0;
    reg         degenerate = 1'b0;

    // PASS COUNTER
    reg  [9:0]  column_base = 10'd0;   // first entry of row b
    reg  [9:0]  row_base = 10'd0;      // first entry of row a
    wire [4:0]  row = element[9:5];
    wire [4:0]  position = element[4:0];   // antenna, or column b of R

    always @(posedge clk) begin
        pass_done <= ~rst & (drain == 5'd2);
        if (rst) begin
            running <= 1'b0;
            drain   <= 5'd0;
        end else if (launch) begin
            running <= 1'b1;
        end else if (running) begin
            if (element == last_element) begin
                running <= 1'b0;
                drain   <= DRAIN;
            end
        end else if (drain != 5'd0) begin
            drain <= drain - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            element     <= 10'd0;
            column_base <= 10'd0;
            row_base    <= 10'd0;
        end else if (running) begin
            element <= element + 10'd1;
            if (position == 5'd31) begin
                column_base <= 10'd0;
                row_base    <= row_base + (10'd31 - {5'd0, row});
            end else begin
                column_base <= column_base + (10'd31 - {5'd0, position});
            end
        end
    end

    // STAGE 1 ADDRESSES
    reg         valid1 = 1'b0, first1 = 1'b0, last1 = 1'b0, conj1 = 1'b0;
    reg  [9:0]  element1 = 10'd0;
    reg  [4:0]  q_address = 5'd0;
    reg  [4:0]  w_address = 5'd0;
    reg  [6:0]  v_address = 7'd0;

    // The diagonal is conjugated like the lower triangle, as in the model, so
    // a diagonal entry with an imaginary part still matches it.
    always @(posedge clk)
        valid1 <= ~rst & running;

    always @(posedge clk) begin
        element1  <= element;
        first1    <= (position == 5'd0);
        last1     <= (position == 5'd31);
        conj1     <= (position <= row);
        v_address <= element[6:0];
        q_address <= (kind == SEARCH) ? {element[2:0], column} : position;
        case (kind)
            LOAD:    in_address <= 10'd528 + {3'd0, element[6:0]};
            STORE:   in_address <= 10'd656;
            default: in_address <= (position <= row) ? column_base + {5'd0, row}
                                                     : row_base + {5'd0, position};
        endcase
    end

    // TAG PIPELINE
    // Stage n holds the element issued n cycles earlier: 1 addresses, 2 memory
    // data, 3 memory words, 4 operands, 5 products, 6 sums, 7 accumulated sums.
    reg         valid2 = 1'b0, valid3 = 1'b0, valid4 = 1'b0, valid5 = 1'b0, valid6 = 1'b0,
                valid7 = 1'b0, valid8 = 1'b0, valid9 = 1'b0;
    reg  [9:0]  element2 = 10'd0, element3 = 10'd0, element4 = 10'd0, element5 = 10'd0,
                element6 = 10'd0, element7 = 10'd0;
    reg  [4:0]  element8 = 5'd0, element9 = 5'd0;
    reg         first2 = 1'b0, first3 = 1'b0, conj2 = 1'b0, conj3 = 1'b0;
    reg         last2 = 1'b0, last3 = 1'b0, last4 = 1'b0, last5 = 1'b0, last6 = 1'b0,
                last7 = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            {valid2, valid3, valid4, valid5, valid6, valid7, valid8, valid9} <= 8'd0;
        end else begin
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            valid6 <= valid5;
            valid7 <= valid6;
            valid8 <= valid7;
            valid9 <= valid8;
        end
    end

    always @(posedge clk) begin
        element2 <= element1;
        element3 <= element2;
        element4 <= element3;
        element5 <= element4;
        element6 <= element5;
        element7 <= element6;
        element8 <= element7[4:0];
        element9 <= element8;
        first2 <= first1;
        first3 <= first2;
        conj2  <= conj1;
        conj3  <= conj2;
        last2  <= last1;
        last3  <= last2;
        last4  <= last3;
        last5  <= last4;
        last6  <= last5;
        last7  <= last6;
    end

    // An update pass reads the working column three cycles late, so the old
    // word leaves the memory just as the removal term is ready.
    always @(posedge clk)
        w_address <= (kind == UPDATE) ? element3[4:0] : position;

    // MEMORIES AND MULTIPLY-ACCUMULATE UNITS
    wire [35:0]        q_data [0:3];
    wire [35:0]        w_data [0:3];
    wire signed [36:0] sum_re [0:3];
    wire signed [36:0] sum_im [0:3];
    wire signed [41:0] acc_re [0:3];
    wire signed [41:0] acc_im [0:3];
    wire signed [41:0] hold_re [0:3];
    wire signed [41:0] hold_im [0:3];
    wire [83:0]        v_data;
    wire [17:0]        shifted_re, shifted_im;

    wire        capture = valid7 & last7 & (kind == PRODUCT);
    reg  [35:0] in_word = 36'd0;
    reg  [35:0] q_source = 36'd0;
    reg         operand_conj = 1'b0;
    reg         operand_first = 1'b0;

    // Memory outputs are registered once more before the operand select,
    // because the input buffer's clock-to-output alone takes half the period.
    always @(posedge clk) begin
        in_word       <= in_data;
        q_source      <= q_data[source];
        operand_conj  <= (kind == PRODUCT) ? conj3
                         : (kind == DOT) | (kind == NORM) | (kind == SEARCH);
        operand_first <= ((kind == PRODUCT) | (kind == DOT) | (kind == NORM))
                         ? valid3 & first3 : 1'b1;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            reg  [17:0] coefficient_re = 18'd0;
            reg  [17:0] coefficient_im = 18'd0;
            reg  [35:0] q_word = 36'd0, w_word = 36'd0;
            reg  signed [21:0] difference_re = 22'sd0;
            reg  signed [21:0] difference_im = 22'sd0;
            reg  signed [41:0] row_re = 42'sd0;
            reg  signed [41:0] row_im = 42'sd0;

            // operand selects, decoded a stage early
            reg x_from_input = 1'b0, x_from_source = 1'b0, x_from_basis = 1'b0;
            reg x_from_working = 1'b0, y_from_basis = 1'b0, y_from_working = 1'b0;
            reg y_from_coefficient = 1'b0, y_from_scale = 1'b0;

            always @(posedge clk) begin
                q_word <= q_data[k];
                w_word <= w_data[k];

                x_from_input       <= valid2 & (kind == PRODUCT);
                x_from_source      <= valid2 & ((kind == DOT) | (kind == UPDATE));
                x_from_basis       <= valid2 & (kind == SEARCH);
                x_from_working     <= valid2 & (kind != PRODUCT) & (kind != DOT)
                                      & (kind != UPDATE) & (kind != SEARCH);
                y_from_basis       <= valid2 & ((kind == PRODUCT) | (kind == SEARCH));
                y_from_working     <= valid2 & (kind != PRODUCT) & (kind != SEARCH)
                                      & (kind != UPDATE) & (kind != SCALE);
                y_from_coefficient <= valid2 & (kind == UPDATE);
                y_from_scale       <= valid2 & (kind == SCALE);
            end

            // operands
            // They go straight into the multipliers' input registers. Zero
            // operands between elements keep the sums still during the drain.
            wire [35:0] x = ({36{x_from_input}} & in_word) | ({36{x_from_source}} & q_source)
                          | ({36{x_from_basis}} & q_word) | ({36{x_from_working}} & w_word);
            wire [35:0] y = ({36{y_from_basis}} & q_word) | ({36{y_from_working}} & w_word)
                          | ({36{y_from_coefficient}} & {coefficient_re, coefficient_im})
                          | ({36{y_from_scale}} & {scale, 18'd0});

            upd_mac mac (
                .clk(clk),
                .x_re(x[35:18]), .x_im(x[17:0]), .y_re(y[35:18]), .y_im(y[17:0]),
                .conj(operand_conj), .first(operand_first),
                .sum_re(sum_re[k]), .sum_im(sum_im[k]), .acc_re(acc_re[k]), .acc_im(acc_im[k]));

            // coefficient of the finished dot product
            wire signed [25:0] coarse_re = acc_re[k][41:16] + {25'd0, acc_re[k][15]};
            wire signed [25:0] coarse_im = acc_im[k][41:16] + {25'd0, acc_im[k][15]};

            reg  signed [25:0] rounded_re = 26'sd0;
            reg  signed [25:0] rounded_im = 26'sd0;

            always @(posedge clk) begin
                rounded_re <= coarse_re;
                rounded_im <= coarse_im;
                if (load_coefficients) begin
                    coefficient_re <= (rounded_re > 26'sd131071) ? 18'sd131071 :
                                      (rounded_re < -26'sd131071) ? -18'sd131071 :
                                      rounded_re[17:0];
                    coefficient_im <= (rounded_im > 26'sd131071) ? 18'sd131071 :
                                      (rounded_im < -26'sd131071) ? -18'sd131071 :
                                      rounded_im[17:0];
                end
            end

            // projection removal
            wire signed [17:0] old_re = w_word[35:18];
            wire signed [17:0] old_im = w_word[17:0];
            wire [20:0] removal_re = sum_re[k][36:16] + {20'd0, sum_re[k][15]};
            wire [20:0] removal_im = sum_im[k][36:16] + {20'd0, sum_im[k][15]};

            always @(posedge clk) begin
                difference_re <= {{4{old_re[17]}}, old_re} - {removal_re[20], removal_re};
                difference_im <= {{4{old_im[17]}}, old_im} - {removal_im[20], removal_im};
            end

            reg  [17:0] saturated_re = 18'd0;
            reg  [17:0] saturated_im = 18'd0;

            always @(posedge clk) begin
                saturated_re <= (difference_re > 22'sd131071) ? 18'sd131071 :
                                (difference_re < -22'sd131071) ? -18'sd131071 :
                                difference_re[17:0];
                saturated_im <= (difference_im > 22'sd131071) ? 18'sd131071 :
                                (difference_im < -22'sd131071) ? -18'sd131071 :
                                difference_im[17:0];
            end

            // row of V held for the spill
            always @(posedge clk)
                if (capture) begin
                    row_re <= acc_re[k];
                    row_im <= acc_im[k];
                end

            assign hold_re[k] = row_re;
            assign hold_im[k] = row_im;

            // basis column k
            wire        q_write = (valid2 & (kind == LOAD) & (element2[6:5] == k)) |
                                  (valid9 & (kind == SCALE) & refine & (column == k));
            wire [4:0]  q_write_address = (kind == LOAD) ? element2[4:0] : element9;
            wire [35:0] q_write_data = (kind == LOAD) ? in_data : {shifted_re, shifted_im};

            reg         q_write_late = 1'b0;
            reg  [4:0]  q_write_address_late = 5'd0;
            reg  [35:0] q_write_data_late = 36'd0;

            always @(posedge clk) begin
                q_write_late         <= ~rst & q_write;
                q_write_address_late <= q_write_address;
                q_write_data_late    <= q_write_data;
            end

            upd_ram #(.WIDTH(36), .DEPTH_BITS(5)) q_ram (
                .clk(clk), .write_enable(q_write_late & ~rst),
                .write_address(q_write_address_late), .write_data(q_write_data_late),
                .read_address(q_address), .read_data(q_data[k]));

            // working column k
            // The first scaling of column k is written back here, to be
            // orthogonalized again by the second pass.
            wire        w_write = (valid6 & (kind == NORMALIZE) & (element6[6:5] == k)) |
                                  (valid8 & (kind == UPDATE) & update_mask[k]) |
                                  (valid9 & (kind == SCALE) & ~refine & (column == k)) |
                                  (valid2 & (kind == FALLBACK) & (column == k));
            wire [4:0]  w_write_address = (kind == NORMALIZE) ? element6[4:0] :
                                          (kind == UPDATE) ? element8 :
                                          (kind == SCALE) ? element9 : element2[4:0];
            wire [35:0] w_write_data = ((kind == NORMALIZE) | (kind == SCALE)) ?
                                           {shifted_re, shifted_im} :
                                       (kind == UPDATE) ? {saturated_re, saturated_im} :
                                       (element2[4:0] == antenna) ? FALLBACK_WORD : 36'd0;

            reg         w_write_late = 1'b0;
            reg  [4:0]  w_write_address_late = 5'd0;
            reg  [35:0] w_write_data_late = 36'd0;

            always @(posedge clk) begin
                w_write_late         <= ~rst & w_write;
                w_write_address_late <= w_write_address;
                w_write_data_late    <= w_write_data;
            end

            upd_ram #(.WIDTH(36), .DEPTH_BITS(5)) w_ram (
                .clk(clk), .write_enable(w_write_late & ~rst),
                .write_address(w_write_address_late), .write_data(w_write_data_late),
                .read_address(w_address), .read_data(w_data[k]));
        end
    endgenerate

    // SPILL OF V
    reg         spilling = 1'b0;
    reg  [1:0]  spill_index = 2'd0;
    reg  [4:0]  spill_row = 5'd0;
    reg         spill_write = 1'b0;
    reg  [6:0]  spill_address = 7'd0;
    reg  signed [41:0] spill_re = 42'sd0;
    reg  signed [41:0] spill_im = 42'sd0;
    wire [41:0] spill_abs_re = spill_re[41] ? -spill_re : spill_re;
    wire [41:0] spill_abs_im = spill_im[41] ? -spill_im : spill_im;

    always @(posedge clk) begin
        spill_write   <= ~rst & spilling;
        spill_address <= {spill_index, spill_row};
        spill_re      <= hold_re[spill_index];
        spill_im      <= hold_im[spill_index];
    end

    always @(posedge clk) begin
        if (rst) begin
            spilling    <= 1'b0;
            spill_index <= 2'd0;
        end else if (capture) begin
            spilling    <= 1'b1;
            spill_index <= 2'd0;
        end else if (spilling) begin
            spill_index <= spill_index + 2'd1;
            if (spill_index == 2'd3)
                spilling <= 1'b0;
        end

        if (capture)
            spill_row <= element7[9:5];

        if (launch & (kind == PRODUCT))
            magnitude <= 42'd0;
        else if (spill_write)
            magnitude <= magnitude | spill_abs_re | spill_abs_im;
    end

    upd_ram #(.WIDTH(84), .DEPTH_BITS(7)) v_ram (
        .clk(clk), .write_enable(spill_write & ~rst), .write_address(spill_address),
        .write_data({spill_re, spill_im}), .read_address(v_address), .read_data(v_data));

    // ROUNDING SHIFTS
    wire [36:0] scale_re = sum_re[column];
    wire [36:0] scale_im = sum_im[column];
    reg  [83:0] v_word = 84'd0;
    reg  [55:0] shift_in_re = 56'd0;
    reg  [55:0] shift_in_im = 56'd0;

    always @(posedge clk) begin
        if (kind == NORMALIZE) begin
            v_word      <= v_data;
            shift_in_re <= {v_word[83], v_word[83:42], 13'd0};
            shift_in_im <= {v_word[41], v_word[41:0], 13'd0};
        end else begin
            shift_in_re <= {{19{scale_re[36]}}, scale_re};
            shift_in_im <= {{19{scale_im[36]}}, scale_im};
        end
    end

    upd_round_shift shift_re (
        .clk(clk), .value(shift_in_re), .half(shift_half), .shift(shift_amount),
        .result(shifted_re));

    upd_round_shift shift_im (
        .clk(clk), .value(shift_in_im), .half(shift_half), .shift(shift_amount),
        .result(shifted_im));

    // FALLBACK SEARCH
    wire [37:0] weight_0 = (column > 2'd0) ? {1'b0, sum_re[0]} : 38'd0;
    wire [37:0] weight_1 = (column > 2'd1) ? {1'b0, sum_re[1]} : 38'd0;
    wire [37:0] weight_2 = (column > 2'd2) ? {1'b0, sum_re[2]} : 38'd0;
    reg  [37:0] weight_pair = 38'd0;
    reg  [37:0] weight_last = 38'd0;
    reg  [37:0] weight = 38'd0;
    reg         weight_fits = 1'b0;

    always @(posedge clk) begin
        weight_pair <= weight_0 + weight_1;
        weight_last <= weight_2;
        weight      <= weight_pair + weight_last;
        weight_fits <= weight <= WEIGHT_LIMIT;

        if (launch) begin
            found <= 1'b0;
        end else if (valid9 & (kind == SEARCH) & ~found & weight_fits) begin
            found   <= 1'b1;
            antenna <= {element9[2:0], column};
        end else if (pass_done & (kind == SEARCH) & ~found) begin
            antenna <= {3'd0, column};
        end
    end

    // BIT LENGTH OF V
    // The length is found one position a cycle, to keep a wide priority
    // encoder out of the clock period. The search always takes 41 steps so
    // that the update has a fixed cycle count.
    reg         length_start = 1'b0;
    reg         length_done = 1'b0;
    reg  [5:0]  length_steps = 6'd0;
    reg  [5:0]  length_shift = 6'd0;

    always @(posedge clk) begin
        length_done <= 1'b0;
        if (rst) begin
            length_steps <= 6'd0;
        end else if (length_start) begin
            length_steps <= 6'd41;
        end else if (length_steps != 6'd0) begin
            length_steps <= length_steps - 6'd1;
            length_done  <= (length_steps == 6'd1);
        end

        if (length_start) begin
            window       <= magnitude;
            length_shift <= 6'd41;
        end else if ((length_steps != 6'd0) & ~window[41]) begin
            window       <= window << 1;
            length_shift <= length_shift - 6'd1;
        end
    end

    // rounding constant of a shift, 2^(amount-1) or 0
    function [55:0] half_of;
        input [5:0] amount;
        half_of = (amount == 6'd0) ? 56'd0 : 56'd1 << (amount - 6'd1);
    endfunction

    // RECIPROCAL SQUARE ROOT
    wire        rsqrt_done;
    wire [17:0] rsqrt_scale;
    wire [4:0]  rsqrt_shift;

    upd_rsqrt rsqrt (
        .clk(clk), .rst(rst), .start(rsqrt_start), .norm(norm[40:0]),
        .done(rsqrt_done), .scale(rsqrt_scale), .shift(rsqrt_shift));

    // RESULT WORDS
    always @(posedge clk) begin
        if (rst) begin
            out_enable  <= 1'b0;
            out_address <= 9'd0;
            out_data    <= 36'd0;
        end else begin
            out_enable  <= valid2 & (kind == STORE);
            out_address <= element2[8:0];
            out_data    <= element2[7] ? {in_data[35:8], replaced_count} : q_data[element2[6:5]];
        end
    end

    // SEQUENCER
    // starting is built from the done pulses and the degenerate flag rather than
    // from the step, because the step decode was the longest path. Each pulse
    // arrives only in the step that waits for it. chained marks a pass whose end
    // always starts another. The pass kind and length follow a cycle later.
    reg starting = 1'b0;
    reg chained = 1'b0;

    always @(posedge clk)
        starting <= ~rst & ((chained & pass_done) | ((step == S_IDLE) & start) |
                            length_done | rsqrt_done | degenerate);

    always @(posedge clk) begin
        launch <= 1'b0;
        if (rst) begin
            kind    <= LOAD;
            chained <= 1'b0;
        end else if (starting) begin
            chained <= (step != S_PRODUCT) & (step != S_NORM) & (step != S_STORE);
            launch <= 1'b1;
            case (step)
                S_LOAD:            begin kind <= LOAD;      last_element <= 10'd127;  end
                S_PRODUCT:         begin kind <= PRODUCT;   last_element <= 10'd1023; end
                S_NORMALIZE:       begin kind <= NORMALIZE; last_element <= 10'd127;  end
                S_SEARCH:          begin kind <= SEARCH;    last_element <= 10'd7;    end
                S_FALLBACK:        begin kind <= FALLBACK;  last_element <= 10'd31;   end
                S_COLUMN_DOT,
                S_DOT:             begin kind <= DOT;       last_element <= 10'd31;   end
                S_COLUMN_UPDATE,
                S_UPDATE:          begin kind <= UPDATE;    last_element <= 10'd31;   end
                S_SCALE:           begin kind <= SCALE;     last_element <= 10'd31;   end
                S_STORE:           begin kind <= STORE;     last_element <= 10'd128;  end
                default:           begin kind <= NORM;      last_element <= 10'd31;   end
            endcase
        end
    end

    always @(posedge clk) begin
        done              <= 1'b0;
        degenerate        <= 1'b0;
        replaced          <= 1'b0;
        rsqrt_start       <= 1'b0;
        load_coefficients <= 1'b0;
        length_start      <= 1'b0;
        if (rst) begin
            step           <= S_IDLE;
            column         <= 2'd0;
            source         <= 2'd0;
            update_mask    <= 4'd0;
            retried        <= 1'b0;
            refine         <= 1'b0;
            iteration      <= 8'd0;
            replaced_count <= 8'd0;
            degenerate     <= 1'b0;
        end else begin
            case (step)
                S_IDLE:
                    if (start) begin
                        iteration      <= 8'd0;
                        replaced_count <= 8'd0;
                        step <= S_LOAD;
                    end

                S_LOAD:
                    if (pass_done)
                        step <= S_PRODUCT;

                S_PRODUCT:
                    if (pass_done) begin
                        length_start <= 1'b1;
                        step         <= S_LENGTH;
                    end

                S_LENGTH:
                    if (length_done)
                        step <= S_NORMALIZE;

                S_NORMALIZE:
                    if (pass_done) begin
                        column  <= 2'd0;
                        retried <= 1'b0;
                        refine  <= 1'b0;
                        step <= S_NORM;
                    end

                S_NORM:
                    if (pass_done)
                        step <= S_NORM_HOLD;

                S_NORM_HOLD: begin
                    degenerate <= ~retried & (norm[41:6] == 36'd0);
                    step       <= S_CHECK;
                end

                S_CHECK:
                    if (degenerate) begin
                        replaced <= 1'b1;
                        if (replaced_count != 8'd255)
                            replaced_count <= replaced_count + 8'd1;
                        step <= S_SEARCH;
                    end else begin
                        rsqrt_start <= 1'b1;
                        step        <= S_RSQRT;
                    end

                S_SEARCH:
                    if (pass_done)
                        step <= S_FALLBACK;

                S_FALLBACK:
                    if (pass_done) begin
                        retried     <= 1'b1;
                        source      <= 2'd0;
                        update_mask <= 4'd1 << column;
                        if (column == 2'd0)
                            step <= S_NORM;
                        else
                            step <= S_COLUMN_DOT;
                    end

                // current column against every earlier one, in order
                S_COLUMN_DOT:
                    if (pass_done) begin
                        load_coefficients <= 1'b1;
                        step <= S_COLUMN_UPDATE;
                    end

                S_COLUMN_UPDATE:
                    if (pass_done) begin
                        if (source + 2'd1 == column) begin
                            step <= S_NORM;
                        end else begin
                            source <= source + 2'd1;
                            step <= S_COLUMN_DOT;
                        end
                    end

                S_RSQRT:
                    if (rsqrt_done)
                        step <= S_SCALE;

                // second pass, then the later columns
                S_SCALE:
                    if (pass_done & ~refine) begin
                        // retried keeps the degenerate check out of the second
                        // pass, which the model never replaces.
                        refine      <= 1'b1;
                        retried     <= 1'b1;
                        source      <= 2'd0;
                        update_mask <= 4'd1 << column;
                        if (column == 2'd0)
                            step <= S_NORM;
                        else
                            step <= S_COLUMN_DOT;
                    end else if (pass_done) begin
                        refine <= 1'b0;
                        if (column != 2'd3) begin
                            source      <= column;
                            update_mask <= 4'b1110 << column;
                            step <= S_DOT;
                        end else if (iteration != LAST_ITERATION) begin
                            iteration <= iteration + 8'd1;
                            step <= S_PRODUCT;
                        end else begin
                            step <= S_STORE;
                        end
                    end

                S_DOT:
                    if (pass_done) begin
                        load_coefficients <= 1'b1;
                        step <= S_UPDATE;
                    end

                S_UPDATE:
                    if (pass_done) begin
                        column  <= column + 2'd1;
                        retried <= 1'b0;
                        step <= S_NORM;
                    end

                S_STORE:
                    if (pass_done) begin
                        done <= 1'b1;
                        step <= S_IDLE;
                    end

                default:
                    step <= S_IDLE;
            endcase
        end
    end

    // STEP OPERANDS
    // The length and square root pulses arrive only in the step that waits
    // for them.
    always @(posedge clk) begin
        if (length_done) begin
            shift_amount <= length_shift;
            shift_half   <= half_of(length_shift);
        end else if (rsqrt_done) begin
            scale        <= rsqrt_scale;
            shift_amount <= {1'b0, rsqrt_shift};
            shift_half   <= half_of({1'b0, rsqrt_shift});
        end

        if ((step == S_NORM) & pass_done)
            norm <= acc_re[column];
    end

endmodule

`default_nettype wire
