// One covariance lane: 88 entries of the partial sums and of every user's store.
`timescale 1ns / 1ps
`default_nettype none

(* keep_hierarchy *)
module cov_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst,

    // vector write, {g_a re, im, g_16+a re, im}, data one cycle after vec_we
    input  wire        vec_we,
    input  wire [4:0]  vec_addr,
    input  wire [67:0] vec_data,

    // accumulation steps
    input  wire        acc_pre,
    input  wire        acc_step,
    input  wire        acc_buffer,
    input  wire        acc_first,

    // store reads for fold and copy
    input  wire [6:0]  rd_k,
    input  wire [5:0]  rd_user,
    input  wire        scan_step,
    input  wire        fold_step,
    input  wire        fold_phase,
    input  wire        fold_clear,
    input  wire [16:0] fold_lambda,
    input  wire [5:0]  fold_shift_r,
    input  wire [5:0]  fold_shift_s,
    input  wire        copy_step,

    output reg  [40:0] max_s = 41'd0,
    output reg  [16:0] max_r = 17'd0,
    output reg         copy_valid = 1'b0,
    output wire [35:0] copy_data
);

    // row and column of entry e of the upper triangle in row order
    function [9:0] entry_position;
        input integer entry;
        integer e, i, j;
        begin
            e = 0;
            entry_position = 10'd0;
            for (i = 0; i < 32; i = i + 1)
                for (j = i; j < 32; j = j + 1) begin
                    if (e == entry)
                        entry_position = {i[4:0], j[4:0]};
                    e = e + 1;
                end
        end
    endfunction

    localparam [9:0] START = entry_position(88 * LANE);
    localparam [9:0] LAST  = entry_position(88 * LANE + 87);
    localparam [4:0] ROW0 = START[9:5];
    localparam [4:0] COL0 = START[4:0];

    // LANE-LOCAL CONTROL
    reg        vec_we_q = 1'b0;
    reg [4:0]  vec_addr_q = 5'd0;

    reg        pre0 = 1'b0, step0 = 1'b0, buffer0 = 1'b0, first0 = 1'b0;

    reg [3:0]  rd_bank0 = 4'd0;
    reg [5:0]  rd_user0 = 6'd0;
    reg        scan0 = 1'b0, fold0 = 1'b0, phase0 = 1'b0, copy0 = 1'b0, clear0 = 1'b0;
    reg [16:0] lambda = 17'd0;
    reg [5:0]  shift_r = 6'd0, shift_s = 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            vec_we_q <= 1'b0;
            pre0     <= 1'b0;
            step0    <= 1'b0;
            rd_bank0 <= 4'd0;
            rd_user0 <= 6'd0;
            scan0    <= 1'b0;
            fold0    <= 1'b0;
            phase0   <= 1'b0;
            copy0    <= 1'b0;
            clear0   <= 1'b0;
        end else begin
            vec_we_q <= vec_we;
            pre0     <= acc_pre;
            step0    <= acc_step;
            rd_bank0 <= rd_k[6:3];
            rd_user0 <= rd_user;
            scan0    <= scan_step;
            fold0    <= fold_step;
            phase0   <= fold_phase;
            copy0    <= copy_step;
            clear0   <= fold_clear;
        end
        vec_addr_q <= vec_addr;
        buffer0    <= acc_buffer;
        first0     <= acc_first;
        lambda     <= fold_lambda;
        shift_r    <= fold_shift_r;
        shift_s    <= fold_shift_s;
    end

    // VECTOR COPY
    // Each word holds antennas a and 16+a, so one write per input pair.
    reg [67:0] vector [0:31];

    always @(posedge clk)
        if (vec_we_q)
            vector[vec_addr_q] <= vec_data;

    // ENTRY WALK
    // The column register rests on the lane's first row between groups, so
    // the preamble cycle reads the row operand with no address mux.
    reg [4:0] row = ROW0;
    reg [4:0] col = ROW0;

    always @(posedge clk) begin
        if (rst || (step0 && {row, col} == LAST)) begin
            row <= ROW0;
            col <= ROW0;
        end else if (pre0) begin
            row <= ROW0;
            col <= COL0;
        end else if (step0) begin
            if (col == 5'd31) begin
                row <= row + 5'd1;
                col <= row + 5'd1;
            end else begin
                col <= col + 5'd1;
            end
        end
    end

    // The row operand comes from the column port: it is loaded in the
    // preamble cycle and again at every diagonal entry (j = i).
    wire [67:0] read_word = vector[{buffer0, col[3:0]}];

    reg        pre1 = 1'b0, step1 = 1'b0, diagonal1 = 1'b0, first1 = 1'b0;
    reg [33:0] column1 = 34'd0;
    reg [33:0] row_held = 34'd0;

    always @(posedge clk) begin
        pre1      <= pre0 & ~rst;
        step1     <= step0 & ~rst;
        diagonal1 <= (row == col);
        first1    <= first0;
        column1   <= col[4] ? read_word[33:0] : read_word[67:34];
    end

    wire [33:0] row1 = (pre1 | diagonal1) ? column1 : row_held;

    always @(posedge clk)
        if (pre1 | (step1 & diagonal1))
            row_held <= column1;

    // GAUSS PRE-ADDS
    wire signed [16:0] a = row1[33:17];
    wire signed [16:0] b = row1[16:0];
    wire signed [16:0] c = column1[33:17];
    wire signed [16:0] d = column1[16:0];

    wire signed [17:0] a_plus_b = a + b;
    wire signed [17:0] c_plus_d = c + d;
    wire signed [17:0] c_minus_d = c - d;

    // STORE READ
    // Entry k of a user sits in bank k/8 at word {user, k%8}. The banks take
    // their read address from the control's registers, a cycle ahead of the
    // lane's own copy, so that the output register leaves a whole cycle for
    // the route to a fabric register whose clear is the bank select. The
    // merge behind it is then an OR of registers.
    reg        scan1 = 1'b0, scan2 = 1'b0, scan3 = 1'b0, scan4 = 1'b0, scan5 = 1'b0;
    reg        scan6 = 1'b0, scan7 = 1'b0;
    reg        fold1 = 1'b0, phase1 = 1'b0, copy1 = 1'b0;
    reg        fold2 = 1'b0, phase2 = 1'b0, copy2 = 1'b0;
    reg        fold4 = 1'b0, fold5 = 1'b0, fold6 = 1'b0, fold7 = 1'b0;
    reg        phase4 = 1'b0, phase5 = 1'b0, phase6 = 1'b0, phase7 = 1'b0;

    reg [10:0] store_bank_we = 11'd0;
    reg [8:0]  store_waddr = 9'd0;
    reg [35:0] store_wdata = 36'd0;
    wire [10:0] store_write = store_bank_we & {11{~rst}};

    wire [36*11-1:0] store_words;

    genvar bank;
    generate
        for (bank = 0; bank < 11; bank = bank + 1) begin : g_store
            wire [35:0] read_data;
            reg         cleared1 = 1'b1;
            reg  [35:0] word2 = 36'd0;

            // The block is instantiated for its output register (OUTREG),
            // which yosys does not use: the word leaves the block two cycles
            // after its address with 0.7 ns clock-to-output instead of 4.3 ns.
            // Port A writes 36 bits with four byte enables, port B reads them.
            DP16KD #(
                .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .GSR("DISABLED")
            ) words (
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(store_waddr[8]), .ADA12(store_waddr[7]), .ADA11(store_waddr[6]),
                .ADA10(store_waddr[5]), .ADA9(store_waddr[4]), .ADA8(store_waddr[3]),
                .ADA7(store_waddr[2]), .ADA6(store_waddr[1]), .ADA5(store_waddr[0]),
                .ADA4(1'b0), .ADA3(store_write[bank]), .ADA2(store_write[bank]),
                .ADA1(store_write[bank]), .ADA0(store_write[bank]),
                .DIA17(store_wdata[17]), .DIA16(store_wdata[16]), .DIA15(store_wdata[15]),
                .DIA14(store_wdata[14]), .DIA13(store_wdata[13]), .DIA12(store_wdata[12]),
                .DIA11(store_wdata[11]), .DIA10(store_wdata[10]), .DIA9(store_wdata[9]),
                .DIA8(store_wdata[8]), .DIA7(store_wdata[7]), .DIA6(store_wdata[6]),
                .DIA5(store_wdata[5]), .DIA4(store_wdata[4]), .DIA3(store_wdata[3]),
                .DIA2(store_wdata[2]), .DIA1(store_wdata[1]), .DIA0(store_wdata[0]),
                .DIB17(store_wdata[35]), .DIB16(store_wdata[34]), .DIB15(store_wdata[33]),
                .DIB14(store_wdata[32]), .DIB13(store_wdata[31]), .DIB12(store_wdata[30]),
                .DIB11(store_wdata[29]), .DIB10(store_wdata[28]), .DIB9(store_wdata[27]),
                .DIB8(store_wdata[26]), .DIB7(store_wdata[25]), .DIB6(store_wdata[24]),
                .DIB5(store_wdata[23]), .DIB4(store_wdata[22]), .DIB3(store_wdata[21]),
                .DIB2(store_wdata[20]), .DIB1(store_wdata[19]), .DIB0(store_wdata[18]),
                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(rd_user[5]), .ADB12(rd_user[4]), .ADB11(rd_user[3]),
                .ADB10(rd_user[2]), .ADB9(rd_user[1]), .ADB8(rd_user[0]),
                .ADB7(rd_k[2]), .ADB6(rd_k[1]), .ADB5(rd_k[0]),
                .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]),
                .DOA14(read_data[14]), .DOA13(read_data[13]), .DOA12(read_data[12]),
                .DOA11(read_data[11]), .DOA10(read_data[10]), .DOA9(read_data[9]),
                .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
                .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]),
                .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),
                .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]),
                .DOB14(read_data[32]), .DOB13(read_data[31]), .DOB12(read_data[30]),
                .DOB11(read_data[29]), .DOB10(read_data[28]), .DOB9(read_data[27]),
                .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
                .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]),
                .DOB2(read_data[20]), .DOB1(read_data[19]), .DOB0(read_data[18]));

            // Unselected banks and a fold with lambda zero give zero, so that
            // an invalid user's old words never reach the multipliers.
            always @(posedge clk) begin
                cleared1 <= (rd_bank0 != bank) | (clear0 & fold0);
                if (cleared1)
                    word2 <= 36'd0;
                else
                    word2 <= read_data;
            end

            assign store_words[36*bank +: 36] = word2;
        end
    endgenerate

    always @(posedge clk) begin
        fold1  <= fold0 & ~rst;
        phase1 <= phase0;
        copy1  <= copy0 & ~rst;
        fold2  <= fold1 & ~rst;
        phase2 <= phase1;
        copy2  <= copy1 & ~rst;
    end

    reg [35:0] store_merged;
    integer    slice;

    always @* begin
        store_merged = 36'd0;
        for (slice = 0; slice < 11; slice = slice + 1)
            store_merged = store_merged | store_words[36*slice +: 36];
    end

    reg [35:0] mantissa3 = 36'd0;
    reg        fold3 = 1'b0, phase3 = 1'b0;

    always @(posedge clk) begin
        mantissa3  <= store_merged;
        fold3      <= fold2 & ~rst;
        phase3     <= phase2;
        copy_valid <= copy2 & ~rst;
    end

    assign copy_data = mantissa3;

    // MULTIPLIERS
    // The blocks hold the operand, pipeline and product registers. In a fold
    // the first multiplier forms lambda m for the component of the cycle,
    // and the other two run on unused operands.
    reg signed [17:0] op1x = 18'sd0, op1y = 18'sd0;
    reg signed [17:0] op2x = 18'sd0, op2y = 18'sd0;
    reg signed [17:0] op3x = 18'sd0, op3y = 18'sd0;
    wire signed [35:0] product1, product2, product3;

    always @(posedge clk) begin
        if (fold3) begin
            op1x <= phase3 ? mantissa3[17:0] : mantissa3[35:18];
            op1y <= {1'b0, lambda};
        end else begin
            op1x <= a_plus_b;
            op1y <= {c[16], c};
        end
        op2x <= {a[16], a};
        op2y <= c_plus_d;
        op3x <= {b[16], b};
        op3y <= c_minus_d;
    end

    mult18_reg #(.PIPELINE(1)) multiplier1 (.clk(clk), .ce(1'b1), .a(op1x), .b(op1y), .p(product1));
    mult18_reg #(.PIPELINE(1)) multiplier2 (.clk(clk), .ce(1'b1), .a(op2x), .b(op2y), .p(product2));
    mult18_reg #(.PIPELINE(1)) multiplier3 (.clk(clk), .ce(1'b1), .a(op3x), .b(op3y), .p(product3));

    // PARTIAL SUMS
    // A group reads entry k in step 3 and writes it back in step 7, and a
    // scan or fold reads it in stage 4. The indices restart on the flags,
    // so no entry number travels down the pipeline. Reads and writes never
    // meet on one word in the store or here, so no collision logic is wanted
    // around the blocks.
    reg        pre2 = 1'b0, pre3 = 1'b0, pre4 = 1'b0, pre5 = 1'b0, pre6 = 1'b0, pre7 = 1'b0;
    reg        step2 = 1'b0, step3 = 1'b0, step4 = 1'b0, step5 = 1'b0, step6 = 1'b0, step7 = 1'b0;
    reg        first2 = 1'b0, first3 = 1'b0, first4 = 1'b0, first5 = 1'b0, first6 = 1'b0;
    reg [6:0]  read_entry = 7'd0;          // group entry in step 3
    reg [6:0]  write_entry = 7'd0;         // group entry in step 7
    reg [6:0]  fold_entry = 7'd0;          // scan or fold entry in stage 4

    always @(posedge clk) begin
        pre2   <= pre1 & ~rst;
        pre3   <= pre2 & ~rst;
        pre4   <= pre3 & ~rst;
        pre5   <= pre4 & ~rst;
        pre6   <= pre5 & ~rst;
        pre7   <= pre6 & ~rst;
        step2  <= step1 & ~rst;
        step3  <= step2 & ~rst;
        step4  <= step3 & ~rst;
        step5  <= step4 & ~rst;
        step6  <= step5 & ~rst;
        step7  <= step6 & ~rst;
        first2 <= first1;
        first3 <= first2;
        first4 <= first3;
        first5 <= first4;
        first6 <= first5;

        if (rst || pre3)
            read_entry <= 7'd0;
        else if (step3)
            read_entry <= read_entry + 7'd1;

        if (rst || pre7)
            write_entry <= 7'd0;
        else if (step7)
            write_entry <= write_entry + 7'd1;

        if (rst || !(scan4 || fold4))
            fold_entry <= 7'd0;
        else if (phase4)
            fold_entry <= fold_entry + 7'd1;
    end

    (* no_rw_check *)
    reg [83:0] sums [0:127];
    reg [83:0] sums_read;
    reg [83:0] sums_near = 84'd0;
    reg [83:0] sums_held = 84'd0;         // step 6 of a group, stage 7 of a fold

    wire [6:0] sums_raddr = (scan4 | fold4) ? fold_entry : read_entry;

    // The first register has the block as its only source and a single
    // load, so it is placed beside the block to absorb its 4.1 ns output.
    always @(posedge clk) begin
        sums_read <= sums[sums_raddr];
        sums_near <= sums_read;
        sums_held <= sums_near;
    end

    // ACCUMULATE
    reg signed [41:0] gauss_re6 = 42'sd0, gauss_im6 = 42'sd0;
    reg signed [41:0] sum_re7 = 42'sd0, sum_im7 = 42'sd0;

    always @(posedge clk) begin
        gauss_re6 <= {{6{product1[35]}}, product1} - {{6{product3[35]}}, product3};
        gauss_im6 <= {{6{product1[35]}}, product1} - {{6{product2[35]}}, product2};

        sum_re7 <= first6 ? gauss_re6 : $signed(sums_held[83:42]) + gauss_re6;
        sum_im7 <= first6 ? gauss_im6 : $signed(sums_held[41:0]) + gauss_im6;
    end

    always @(posedge clk)
        if (step7 & ~rst)
            sums[write_entry] <= {sum_re7, sum_im7};

    // FOLD
    // Only the low bits of each shifted term are kept, because both terms
    // of a consistent state stay within 2^17 in magnitude.
    always @(posedge clk) begin
        scan1  <= scan0 & ~rst;
        scan2  <= scan1 & ~rst;
        scan3  <= scan2 & ~rst;
        scan4  <= scan3 & ~rst;
        scan5  <= scan4 & ~rst;
        scan6  <= scan5 & ~rst;
        scan7  <= scan6 & ~rst;
        fold4  <= fold3 & ~rst;
        fold5  <= fold4 & ~rst;
        fold6  <= fold5 & ~rst;
        fold7  <= fold6 & ~rst;
        phase4 <= phase3;
        phase5 <= phase4;
        phase6 <= phase5;
        phase7 <= phase6;
    end

    // coarse shift
    wire signed [36:0] scaled7 = {product1, 1'b0};
    wire signed [42:0] partial7 = {phase7 ? sums_held[41:0] : sums_held[83:42], 1'b0};

    // LARGEST PARTIAL SUM
    // The scan compares only the I components and takes the larger one in
    // the second cycle of its entry. S is a sum of outer products, so no
    // component exceeds the largest diagonal entry, which is real and lies in
    // one of the lanes. The largest over the lanes is therefore max_s.
    // The compare is split in halves in the first cycle, while the entry and
    // max_s both stand.
    wire signed [41:0] scan_value = sums_held[83:42];

    reg        high_greater = 1'b0, high_equal = 1'b0, low_greater = 1'b0;

    always @(posedge clk) begin
        high_greater <= ~scan_value[41] & (scan_value[40:21] > max_s[40:21]);
        high_equal   <= ~scan_value[41] & (scan_value[40:21] == max_s[40:21]);
        low_greater  <= scan_value[20:0] > max_s[20:0];
        if (scan6 & ~scan7)
            max_s <= 41'd0;
        else if (scan7 & phase7 & (high_greater | (high_equal & low_greater)))
            max_s <= scan_value[40:0];
    end

    /* verilator lint_off UNUSEDSIGNAL */ // upper bits are sign copies for a consistent state
    // shifts
    wire [36:0] coarse_r7 = scaled7 >>> {shift_r[5:3], 3'b000};
    wire [42:0] coarse_s7 = partial7 >>> {shift_s[5:3], 3'b000};

    reg        fold8 = 1'b0, phase8 = 1'b0;
    reg [27:0] coarse_r8 = 28'd0, coarse_s8 = 28'd0;

    always @(posedge clk) begin
        fold8     <= fold7 & ~rst;
        phase8    <= phase7;
        coarse_r8 <= coarse_r7[27:0];
        coarse_s8 <= coarse_s7[27:0];
    end

    // fine shift
    wire [27:0] fine_r8 = $signed(coarse_r8) >>> shift_r[2:0];
    wire [27:0] fine_s8 = $signed(coarse_s8) >>> shift_s[2:0];
    /* verilator lint_on UNUSEDSIGNAL */

    reg        fold9 = 1'b0, phase9 = 1'b0;
    reg signed [19:0] fine_r9 = 20'sd0, fine_s9 = 20'sd0;

    always @(posedge clk) begin
        fold9   <= fold8 & ~rst;
        phase9  <= phase8;
        fine_r9 <= fine_r8[19:0];
        fine_s9 <= fine_s8[19:0];
    end

    // round half up and add
    wire signed [19:0] rounded_r9 = (fine_r9 + 20'sd1) >>> 1;
    wire signed [19:0] rounded_s9 = (fine_s9 + 20'sd1) >>> 1;

    reg        fold10 = 1'b0, phase10 = 1'b0;
    reg signed [19:0] term_r10 = 20'sd0, term_s10 = 20'sd0;

    always @(posedge clk) begin
        fold10   <= fold9 & ~rst;
        phase10  <= phase9;
        term_r10 <= rounded_r9;
        term_s10 <= rounded_s9;
    end

    reg        fold11 = 1'b0, phase11 = 1'b0;
    reg signed [19:0] sum11 = 20'sd0;

    always @(posedge clk) begin
        fold11  <= fold10 & ~rst;
        phase11 <= phase10;
        sum11   <= term_r10 + term_s10;
    end

    // saturate
    reg        fold12 = 1'b0, phase12 = 1'b0;
    reg signed [17:0] folded12 = 18'sd0;
    reg signed [17:0] folded_re = 18'sd0;
    reg [6:0]  store_entry = 7'd0;         // fold entry in stage 12

    always @(posedge clk) begin
        fold12  <= fold11 & ~rst;
        phase12 <= phase11;
        if (sum11 > 20'sd131071)
            folded12 <= 18'sd131071;
        else if (sum11 < -20'sd131071)
            folded12 <= -18'sd131071;
        else
            folded12 <= sum11[17:0];
        if (fold12 & ~phase12)
            folded_re <= folded12;

        if (rst || !fold12)
            store_entry <= 7'd0;
        else if (phase12)
            store_entry <= store_entry + 7'd1;
    end

    // STORE WRITE
    always @(posedge clk) begin
        if (rst) begin
            store_waddr   <= 9'd0;
            store_wdata   <= 36'd0;
            store_bank_we <= 11'd0;
        end else begin
            store_waddr   <= {rd_user0, store_entry[2:0]};
            store_wdata   <= {folded_re, folded12};
            store_bank_we <= 11'd0;
            if (fold12 & phase12)
                store_bank_we[store_entry[6:3]] <= 1'b1;
        end
    end

    // LARGEST MANTISSA
    reg        track13 = 1'b0, restart13 = 1'b0;
    reg [16:0] magnitude13 = 17'd0;

    always @(posedge clk) begin
        track13     <= fold12 & ~rst;
        restart13   <= fold12 & ~phase12 & (store_entry == 7'd0);
        magnitude13 <= folded12[17] ? -folded12[16:0] : folded12[16:0];
        if (track13) begin
            if (restart13 || magnitude13 > max_r)
                max_r <= magnitude13;
        end
    end

endmodule

`default_nettype wire
