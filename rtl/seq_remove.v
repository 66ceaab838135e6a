// Removes the user's sounding sequence and averages groups of four tones.
`timescale 1ns / 1ps
`default_nettype none

module seq_remove #(
    parameter TONES = 768
) (
    input  wire        clk_dp,
    input  wire        rst_dp,

    input  wire        merge_start,
    input  wire [5:0]  merge_user,
    input  wire [15:0] merge_symbol,
    input  wire [3:0]  merge_sequence,
    input  wire        merge_valid,
    input  wire [9:0]  merge_tone,
    input  wire [3:0]  merge_antenna,
    input  wire [15:0] merge_a_re,
    input  wire [15:0] merge_a_im,
    input  wire [15:0] merge_b_re,
    input  wire [15:0] merge_b_im,
    input  wire        merge_end,
    input  wire        merge_abort,

    input  wire        table_access,
    input  wire        table_write,
    input  wire [3:0]  table_sequence,
    input  wire [9:0]  table_tone,
    input  wire [31:0] table_wdata,
    output reg         table_ack = 1'b0,
    output reg  [31:0] table_rdata = 32'd0,

    output reg         ls_valid = 1'b0,
    output reg  [9:0]  ls_tone = 10'd0,
    output reg  [3:0]  ls_antenna = 4'd0,
    output reg  [15:0] ls_a_re = 16'd0,
    output reg  [15:0] ls_a_im = 16'd0,
    output reg  [15:0] ls_b_re = 16'd0,
    output reg  [15:0] ls_b_im = 16'd0,

    output reg         avg_valid = 1'b0,
    output reg  [7:0]  avg_group = 8'd0,
    output reg  [3:0]  avg_antenna = 4'd0,
    output reg  [16:0] avg_a_re = 17'd0,
    output reg  [16:0] avg_a_im = 17'd0,
    output reg  [16:0] avg_b_re = 17'd0,
    output reg  [16:0] avg_b_im = 17'd0,
    output reg         avg_last = 1'b0,

    output wire        sym_start,
    output wire [5:0]  sym_user,
    output wire [15:0] sym_symbol,
    output wire        sym_end,
    output wire        sym_abort
);

    localparam BANK_TONES = (TONES >= 256) ? 256 : TONES;
    localparam BANKS = TONES / BANK_TONES;
    localparam BANK_DEPTH = 16 * BANK_TONES;
    localparam AW = $clog2(BANK_DEPTH);
    localparam [11:0] BANK_STRIDE = BANK_TONES[11:0];
    localparam [9:0] LAST_TONE = TONES[9:0] - 10'd1;
    localparam LATENCY = 11;

    // Rounds bits 32:14 of an exact sum and saturates to +-32,767. The range
    // checks look at the unrounded bits, so they run beside the increment.
    function [15:0] round_saturate(input [18:0] sum);
        reg [17:0] whole;
        reg        half;
        reg        high;
        reg        low;
        begin
            whole = sum[18:1];
            half  = sum[0];
            high  = ~whole[17] & (whole[16] | whole[15] | (half & (whole[14:0] == 15'h7FFF)));
            low   = whole[17] & ~(whole[16] & whole[15] & (half | (whole[14:0] != 15'd0)));
            if (high)
                round_saturate = 16'h7FFF;
            else if (low)
                round_saturate = 16'h8001;
            else
                round_saturate = whole[15:0] + {15'd0, half};
        end
    endfunction

    // Shift and add, so the constant product takes no multiplier.
    function [11:0] sequence_offset(input [3:0] sequence_number);
        integer bit_index;
        begin
            sequence_offset = 12'd0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                if (sequence_number[bit_index])
                    sequence_offset = sequence_offset + (BANK_STRIDE << bit_index);
        end
    endfunction

    function [1:0] tone_bank(input [1:0] tone_high);
        tone_bank = (BANKS > 1) ? tone_high : 2'd0;
    endfunction

    function [11:0] tone_offset(input [9:0] tone);
        tone_offset = (BANKS > 1) ? {4'd0, tone[7:0]} : {2'd0, tone};
    endfunction

    // TABLE ADDRESS
    // Host writes have their own port. The read port serves the stream at
    // the first antenna of every tone and host reads in the other cycles.
    reg  [11:0]   sequence_base = 12'd0;
    reg  [AW-1:0] stream_addr = {AW{1'b0}};
    reg  [1:0]    stream_bank = 2'd0;
    reg           valid_1 = 1'b0;
    reg           first_1 = 1'b0;
    reg  [9:0]    tone_1 = 10'd0;
    reg  [3:0]    antenna_1 = 4'd0;
    reg  [63:0]   sample_1 = 64'd0;

    reg  [AW-1:0] host_addr = {AW{1'b0}};
    reg  [1:0]    host_bank = 2'd0;
    reg  [31:0]   write_data = 32'd0;
    reg           write_go = 1'b0;
    reg           read_pending = 1'b0;
    reg  [1:0]    read_stage = 2'd0;
    wire          write_enable = write_go & ~rst_dp;
    wire          stream_read = valid_1 & first_1;
    wire [AW-1:0] read_addr = stream_read ? stream_addr : host_addr;

    /* verilator lint_off UNUSEDSIGNAL */ // the top bits are zero for a short table
    wire [11:0]   host_index = sequence_offset(table_sequence) + tone_offset(table_tone);
    wire [11:0]   stream_index = sequence_base + tone_offset(merge_tone);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        if (merge_start)
            sequence_base <= sequence_offset(merge_sequence);
        stream_addr <= stream_index[AW-1:0];
        stream_bank <= tone_bank(merge_tone[9:8]);
        valid_1     <= merge_valid & ~rst_dp;
        first_1     <= merge_antenna == 4'd0;
        tone_1      <= merge_tone;
        antenna_1   <= merge_antenna;
        sample_1    <= {merge_a_re, merge_a_im, merge_b_re, merge_b_im};
    end

    // SEQUENCE TABLE
    // Each bank's output is registered before the bank select, because the
    // block RAM clock-to-output leaves no room for a mux in the same cycle.
    wire [32*BANKS-1:0] bank_words;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
            // A host write and a stream read of one word in the same cycle
            // are not ordered, so no collision logic is built.
            (* no_rw_check *)
            reg [31:0] memory [0:BANK_DEPTH-1];
            reg [31:0] word = 32'd0;
            reg [31:0] word_held = 32'd0;

            always @(posedge clk_dp)
                if (write_enable && host_bank == bank)
                    memory[host_addr] <= write_data;

            always @(posedge clk_dp) begin
                word      <= memory[read_addr];
                word_held <= word;
            end

            assign bank_words[32*bank +: 32] = word_held;
        end
    endgenerate

    // HOST PORT
    always @(posedge clk_dp) begin
        if (table_access) begin
            host_addr  <= host_index[AW-1:0];
            host_bank  <= tone_bank(table_tone[9:8]);
            write_data <= table_wdata;
        end
        if (read_stage[1])
            table_rdata <= bank_words[32*host_bank +: 32];

        if (rst_dp) begin
            write_go     <= 1'b0;
            read_pending <= 1'b0;
            read_stage   <= 2'd0;
            table_ack    <= 1'b0;
        end else begin
            write_go   <= table_access & table_write;
            read_stage <= {read_stage[0], read_pending & ~stream_read};
            if (table_access & ~table_write)
                read_pending <= 1'b1;
            else if (~stream_read)
                read_pending <= 1'b0;
            table_ack  <= write_go | read_stage[1];
        end
    end

    // TABLE READ
    reg          valid_2 = 1'b0, valid_3 = 1'b0;
    reg          first_2 = 1'b0, first_3 = 1'b0;
    reg [1:0]    bank_2 = 2'd0, bank_3 = 2'd0;
    reg [9:0]    tone_2 = 10'd0, tone_3 = 10'd0;
    reg [3:0]    antenna_2 = 4'd0, antenna_3 = 4'd0;
    reg [63:0]   sample_2 = 64'd0, sample_3 = 64'd0;

    always @(posedge clk_dp) begin
        valid_2   <= valid_1 & ~rst_dp;
        first_2   <= first_1;
        bank_2    <= stream_bank;
        tone_2    <= tone_1;
        antenna_2 <= antenna_1;
        sample_2  <= sample_1;
        valid_3   <= valid_2 & ~rst_dp;
        first_3   <= first_2;
        bank_3    <= bank_2;
        tone_3    <= tone_2;
        antenna_3 <= antenna_2;
        sample_3  <= sample_2;
    end

    // OPERAND REGISTERS
    reg          valid_4 = 1'b0;
    reg [9:0]    tone_4 = 10'd0;
    reg [3:0]    antenna_4 = 4'd0;
    reg [63:0]   sample_4 = 64'd0;
    reg [31:0]   sequence_word = 32'd0;
    wire [31:0]  stream_word = bank_words[32*bank_3 +: 32];
    wire [255:0] products;

    always @(posedge clk_dp) begin
        valid_4   <= valid_3 & ~rst_dp;
        tone_4    <= tone_3;
        antenna_4 <= antenna_3;
        sample_4  <= sample_3;
        if (valid_3 & first_3)
            sequence_word <= stream_word;
    end

    // PRODUCTS
    // Each product uses the multiplier block's own input, pipeline and
    // output registers, so no fabric register sits on either side of it.
    // Order per lane: re re, im im, im re, re im.
    genvar product;
    generate
        for (product = 0; product < 8; product = product + 1) begin : multipliers
            localparam LANE_B = product / 4;
            localparam KIND = product % 4;

            wire [15:0] sample_re = (LANE_B == 1) ? sample_4[31:16] : sample_4[63:48];
            wire [15:0] sample_im = (LANE_B == 1) ? sample_4[15:0] : sample_4[47:32];
            wire [15:0] x = (KIND == 0 || KIND == 3) ? sample_re : sample_im;
            wire [15:0] s = (KIND == 0 || KIND == 2) ? sequence_word[31:16]
                                                      : sequence_word[15:0];
            /* verilator lint_off UNUSEDSIGNAL */ // a 16 x 16 product fits 32 bits
            wire [35:0] value;
            /* verilator lint_on UNUSEDSIGNAL */

            mult18_reg #(.PIPELINE(1)) block (
                .clk(clk_dp), .ce(1'b1),
                .a({{2{x[15]}}, x}), .b({{2{s[15]}}, s}), .p(value));

            assign products[32*product +: 32] = value[31:0];
        end
    endgenerate

    // valid, tone and antenna beside the three product registers
    reg  [14:0] product_step_1 = 15'd0;
    reg  [14:0] product_step_2 = 15'd0;
    reg  [14:0] product_step_3 = 15'd0;
    wire        valid_5 = product_step_3[14];
    wire [9:0]  tone_5 = product_step_3[13:4];
    wire [3:0]  antenna_5 = product_step_3[3:0];

    always @(posedge clk_dp) begin
        product_step_1 <= {valid_4 & ~rst_dp, tone_4, antenna_4};
        product_step_2 <= {product_step_1[14] & ~rst_dp, product_step_1[13:0]};
        product_step_3 <= {product_step_2[14] & ~rst_dp, product_step_2[13:0]};
    end

    wire signed [31:0] a_rr = products[31:0];
    wire signed [31:0] a_ii = products[63:32];
    wire signed [31:0] a_ir = products[95:64];
    wire signed [31:0] a_ri = products[127:96];
    wire signed [31:0] b_rr = products[159:128];
    wire signed [31:0] b_ii = products[191:160];
    wire signed [31:0] b_ir = products[223:192];
    wire signed [31:0] b_ri = products[255:224];

    // SUMS
    /* verilator lint_off UNUSEDSIGNAL */ // bits below the rounding bit are dropped
    wire signed [32:0] a_re_exact = a_rr + a_ii;
    wire signed [32:0] a_im_exact = a_ir - a_ri;
    wire signed [32:0] b_re_exact = b_rr + b_ii;
    wire signed [32:0] b_im_exact = b_ir - b_ri;
    /* verilator lint_on UNUSEDSIGNAL */

    reg               valid_6 = 1'b0;
    reg        [9:0]  tone_6 = 10'd0;
    reg        [3:0]  antenna_6 = 4'd0;
    reg        [18:0] a_re_sum = 19'd0, a_im_sum = 19'd0, b_re_sum = 19'd0, b_im_sum = 19'd0;

    always @(posedge clk_dp) begin
        valid_6   <= valid_5 & ~rst_dp;
        tone_6    <= tone_5;
        antenna_6 <= antenna_5;
        a_re_sum  <= a_re_exact[32:14];
        a_im_sum  <= a_im_exact[32:14];
        b_re_sum  <= b_re_exact[32:14];
        b_im_sum  <= b_im_exact[32:14];
    end

    // ROUND AND SATURATE
    reg               valid_7 = 1'b0;
    reg        [9:0]  tone_7 = 10'd0;
    reg        [3:0]  antenna_7 = 4'd0;
    reg        [15:0] h_a_re = 16'd0, h_a_im = 16'd0, h_b_re = 16'd0, h_b_im = 16'd0;

    always @(posedge clk_dp) begin
        valid_7   <= valid_6 & ~rst_dp;
        tone_7    <= tone_6;
        antenna_7 <= antenna_6;
        h_a_re    <= round_saturate(a_re_sum);
        h_a_im    <= round_saturate(a_im_sum);
        h_b_re    <= round_saturate(b_re_sum);
        h_b_im    <= round_saturate(b_im_sum);
    end

    // GROUP SUMS
    // One partial sum per antenna. The first tone of a group overwrites it,
    // so nothing is carried over from an aborted symbol.
    reg  [71:0] group_sum [0:15];
    integer     group_index;
    initial
        for (group_index = 0; group_index < 16; group_index = group_index + 1)
            group_sum[group_index] = 72'd0;
    wire [71:0] group_old = group_sum[antenna_7];
    wire        group_first = (tone_7[1:0] == 2'd0);

    wire signed [17:0] sum_a_re = (group_first ? 18'sd0 : $signed(group_old[71:54])) + {{2{h_a_re[15]}}, h_a_re};
    wire signed [17:0] sum_a_im = (group_first ? 18'sd0 : $signed(group_old[53:36])) + {{2{h_a_im[15]}}, h_a_im};
    wire signed [17:0] sum_b_re = (group_first ? 18'sd0 : $signed(group_old[35:18])) + {{2{h_b_re[15]}}, h_b_re};
    wire signed [17:0] sum_b_im = (group_first ? 18'sd0 : $signed(group_old[17:0])) + {{2{h_b_im[15]}}, h_b_im};

    always @(posedge clk_dp) begin
        if (valid_7 & ~rst_dp)
            group_sum[antenna_7] <= {sum_a_re, sum_a_im, sum_b_re, sum_b_im};
    end

    reg               valid_8 = 1'b0;
    reg        [9:0]  tone_8 = 10'd0;
    reg        [3:0]  antenna_8 = 4'd0;
    reg        [63:0] h_8 = 64'd0;
    reg signed [17:0] total_a_re = 18'sd0, total_a_im = 18'sd0, total_b_re = 18'sd0, total_b_im = 18'sd0;

    always @(posedge clk_dp) begin
        valid_8    <= valid_7 & ~rst_dp;
        tone_8     <= tone_7;
        antenna_8  <= antenna_7;
        h_8        <= {h_a_re, h_a_im, h_b_re, h_b_im};
        total_a_re <= sum_a_re;
        total_a_im <= sum_a_im;
        total_b_re <= sum_b_re;
        total_b_im <= sum_b_im;
    end

    // OUTPUTS
    /* verilator lint_off UNUSEDSIGNAL */ // rounding drops the low bit
    wire signed [17:0] round_a_re = total_a_re + 18'sd1;
    wire signed [17:0] round_a_im = total_a_im + 18'sd1;
    wire signed [17:0] round_b_re = total_b_re + 18'sd1;
    wire signed [17:0] round_b_im = total_b_im + 18'sd1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        ls_tone     <= tone_8;
        ls_antenna  <= antenna_8;
        ls_a_re     <= h_8[63:48];
        ls_a_im     <= h_8[47:32];
        ls_b_re     <= h_8[31:16];
        ls_b_im     <= h_8[15:0];
        avg_group   <= tone_8[9:2];
        avg_antenna <= antenna_8;
        avg_a_re    <= round_a_re[17:1];
        avg_a_im    <= round_a_im[17:1];
        avg_b_re    <= round_b_re[17:1];
        avg_b_im    <= round_b_im[17:1];
        if (rst_dp) begin
            ls_valid  <= 1'b0;
            avg_valid <= 1'b0;
            avg_last  <= 1'b0;
        end else begin
            ls_valid  <= valid_8;
            avg_valid <= valid_8 & (tone_8[1:0] == 2'd3);
            avg_last  <= valid_8 & (tone_8 == LAST_TONE) & (antenna_8 == 4'd15);
        end
    end

    // SYMBOL EVENTS
    // The header of each start waits in a 16-entry LUT RAM queue rather than
    // an 11-stage shift register. At most one start a cycle enters it, so it
    // never holds more than 11.
    reg [LATENCY-1:0] start_delay = {LATENCY{1'b0}};
    reg [LATENCY-1:0] end_delay = {LATENCY{1'b0}};
    reg [LATENCY-1:0] abort_delay = {LATENCY{1'b0}};
    reg [21:0]        header_queue [0:15];
    reg [3:0]         header_write = 4'd0;
    reg [3:0]         header_read = 4'd0;
    reg [21:0]        header_out = 22'd0;

    always @(posedge clk_dp) begin
        if (merge_start & ~rst_dp)
            header_queue[header_write] <= {merge_user, merge_symbol};
        if (start_delay[LATENCY-2])
            header_out <= header_queue[header_read];

        if (rst_dp) begin
            start_delay  <= {LATENCY{1'b0}};
            end_delay    <= {LATENCY{1'b0}};
            abort_delay  <= {LATENCY{1'b0}};
            header_write <= 4'd0;
            header_read  <= 4'd0;
        end else begin
            start_delay <= {start_delay[LATENCY-2:0], merge_start};
            end_delay   <= {end_delay[LATENCY-2:0], merge_end};
            abort_delay <= {abort_delay[LATENCY-2:0], merge_abort};
            if (merge_start)
                header_write <= header_write + 4'd1;
            if (start_delay[LATENCY-2])
                header_read <= header_read + 4'd1;
        end
    end

    assign sym_start  = start_delay[LATENCY-1];
    assign sym_end    = end_delay[LATENCY-1];
    assign sym_abort  = abort_delay[LATENCY-1];
    assign sym_user   = header_out[21:16];
    assign sym_symbol = header_out[15:0];

endmodule

`default_nettype wire
