// One projection lane: basis double buffer, input ping-pong and the complex MAC.
`timescale 1ns / 1ps
`default_nettype none

(* keep_hierarchy *)
module proj_lane (
    input  wire        clk,
    input  wire        rst,

    input  wire        sample_valid,
    input  wire        sample_first,
    input  wire        sample_last,
    input  wire [3:0]  sample_antenna,
    input  wire [31:0] sample_a,        // {re, im} of antenna a
    input  wire [31:0] sample_b,        // {re, im} of antenna 16+a
    input  wire        sample_tag,
    input  wire        sample_bypass,

    input  wire        clear,
    input  wire        clear_half,

    input  wire        load_valid,
    input  wire        load_half,
    input  wire [6:0]  load_word,
    input  wire [35:0] load_data,
    input  wire        load_last,

    input  wire        cancel,
    input  wire        cancel_tag,

    output wire        out_ready,
    input  wire        out_pop,
    input  wire [3:0]  out_index,
    output reg  [31:0] out_a,
    output reg  [31:0] out_b,

    output wire [35:0] coefficient,     // {re, im}, newest c of the c pass
    output wire        coefficient_valid,

    output reg         overrun
);

    localparam [1:0] IDLE = 2'd0, PHASE_C = 2'd1, PHASE_P = 2'd2, PHASE_B = 2'd3;

    localparam signed [39:0] ROUND_C = 40'sd65536;   // half LSB of the shift by 17
    localparam signed [39:0] ROUND_P = 40'sd16384;   // half LSB of the shift by 15
    localparam signed [17:0] UNITY   = 18'sd32768;   // bypass weight, h * 2^15 >> 15 = h

    // INPUT REGISTERS
    // The lane keeps its own copy of every input, so no flop outside drives more
    // than one lane and the hierarchy is kept to stop synthesis merging them.
    reg        in_valid, in_first, in_last, in_tag, in_bypass;
    reg [3:0]  in_antenna;
    reg [31:0] in_a, in_b;
    reg        half_clear, half_index;
    reg        bc_valid, bc_half, bc_last;
    reg [6:0]  bc_word;
    reg [35:0] bc_data;
    reg        kill, kill_tag;

    always @(posedge clk) begin
        if (rst) begin
            in_valid   <= 1'b0;
            half_clear <= 1'b0;
            bc_valid   <= 1'b0;
            kill       <= 1'b0;
        end else begin
            in_valid   <= sample_valid;
            half_clear <= clear;
            bc_valid   <= load_valid;
            kill       <= cancel;
        end
    end

    always @(posedge clk) begin
        in_first   <= sample_first;
        in_last    <= sample_last;
        in_tag     <= sample_tag;
        in_bypass  <= sample_bypass;
        in_antenna <= sample_antenna;
        in_a       <= sample_a;
        in_b       <= sample_b;
        half_index <= clear_half;
        bc_half    <= load_half;
        bc_last    <= load_last;
        bc_word    <= load_word;
        bc_data    <= load_data;
        kill_tag   <= cancel_tag;
    end

    // MEMORIES
    // The broadcast only writes the half that no tone reads, so a read never
    // meets a write and no collision logic is wanted behind the RAM.
    (* no_rw_check *)
    reg [35:0] basis [0:255];           // {half, k, a}
    reg [31:0] input_a [0:31];          // {slot, a}
    reg [31:0] input_b [0:31];
    reg [31:0] output_a [0:31];         // {slot, a}
    reg [31:0] output_b [0:31];

    // INPUT SLOTS
    reg [1:0] slot_valid, slot_filling, slot_tag, slot_bypass;
    reg       slot_write, slot_read;
    reg       accepting;
    reg       slot_free;                // the write slot is neither valid nor filling
    reg [1:0] loaded;

    reg [1:0] start_if_head;            // a tone starts from slot i if it is the head
    wire      head;

    // OUTPUT SLOTS
    reg [1:0] out_valid, out_tag;
    reg       out_write, out_read;

    // ISSUE CONTROL
    reg [1:0] phase;
    reg [6:0] step;
    reg       tone_tag, tone_slot;
    reg       at_end;                   // last step of the phase
    reg [1:0] gap;                      // idle cycles left between the c and p passes
    reg [5:0] h_address;                // {slot, antenna} of h for this step
    reg [1:0] phase_next;
    reg [6:0] step_next;
    reg       at_end_next, tag_next, slot_next;
    reg [1:0] gap_next;
    reg       step_cleared, step_counting;
    wire [6:0] step_plus_one = step + 7'd1;
    wire [6:0] step_plus_two = step + 7'd2;

    // A c pass runs antenna by antenna inside each basis vector, so one
    // accumulator serves it. A p pass runs the vectors inside each antenna.
    wire       phase_end   = at_end;
    wire [4:0] p_antenna   = {step[2], step[6:3]};
    wire [4:0] b_antenna   = {step[0], step[4:1]};
    wire [1:0] c_vector    = step[6:5];

    wire       may_start_next;          // idle, or in the last step of a p or bypass pass
    reg        head_flip;               // in the last step of a bypass pass
    reg  [6:0] step_address;            // RAM word of the step after this one

    // The start and kill decisions are registered a cycle ahead, so the issue
    // logic behind them starts from flops and only the head select is left.
    // Both take cancel straight from the fork register, a cycle before kill.
    reg        kill_tone;               // the tone in issue is cancelled
    wire       start_next  = start_if_head[head];

    // A bypass tone frees its slot in its last cycle, so the next tone is in the other one.
    assign head = slot_read ^ head_flip;

    // PIPELINE FLAGS
    reg       s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
    reg       s1_tag, s2_tag, s3_tag, s4_tag, s5_tag;
    reg       s1_mode_c, s2_mode_c, s3_mode_c, s4_mode_c, s5_mode_c;
    reg       s1_first, s2_first, s3_first, s4_first;
    reg       s1_last, s2_last, s3_last, s4_last, s5_last;    // last term of a sum
    reg       s1_end, s2_end, s3_end, s4_end, s5_end;
    reg [4:0] s1_antenna, s2_antenna, s3_antenna, s4_antenna, s5_antenna;  // vector in a c pass
    reg       s1_from_h, s1_newest;
    reg [1:0] s1_vector;

    // DATAPATH
    reg         [35:0] basis_word;
    reg  signed [17:0] c_re [0:3];
    reg  signed [17:0] c_im [0:3];
    reg  signed [17:0] c_newest_re, c_newest_im;
    wire signed [36:0] sum_re, sum_im;
    reg  signed [39:0] acc_re, acc_im;

    // Saturation tests the dropped top bits instead of comparing, so no carry
    // chain is spent on it. The most negative code counts as an overflow. Its
    // limit differs from it only in bit 0, so only that bit looks at the low
    // bits, and the others wait on the top-bit test alone.
    function signed [17:0] sat_c(input signed [22:0] shifted);
        reg fits;                       // within 18 bits, most negative included
        begin
            fits = shifted[22:17] == 6'b000000 || shifted[22:17] == 6'b111111;
            sat_c[17:1] = fits ? shifted[17:1] : shifted[22] ? 17'h10000 : 17'h0ffff;
            sat_c[0]    = !fits || shifted[0] || (shifted[17] && shifted[16:1] == 16'd0);
        end
    endfunction

    function [15:0] sat_p(input signed [24:0] shifted);
        reg fits;
        begin
            fits = shifted[24:15] == 10'h000 || shifted[24:15] == 10'h3ff;
            sat_p[15:1] = fits ? shifted[15:1] : shifted[24] ? 15'h4000 : 15'h3fff;
            sat_p[0]    = !fits || shifted[0] || (shifted[15] && shifted[14:1] == 14'd0);
        end
    endfunction

    // INPUT WRITE
    wire input_claim = in_valid && in_first && slot_free;
    wire input_write = in_valid && !rst && (in_first ? slot_free : accepting);

    always @(posedge clk) begin
        if (input_write) begin
            input_a[{slot_write, in_antenna}] <= in_a;
            input_b[{slot_write, in_antenna}] <= in_b;
        end
    end

    // BASIS WRITE AND READ
    // Every pass starts at word 0, so a new pass only needs its half.
    wire       pass_start   = at_end || gap != 2'd0 || phase == IDLE;
    wire [7:0] read_address = start_next ? {slot_tag[head], 7'd0} :
                              pass_start ? {tone_tag, 7'd0} : {tone_tag, step_address};
    reg [35:0] basis_hold;

    always @(posedge clk) begin
        if (bc_valid && !rst)
            basis[{bc_half, bc_word}] <= bc_data;
        basis_word <= basis[read_address];
    end

    // A bypass pass multiplies h by unity. The weight is loaded through the
    // flop set and reset, so nothing sits between the RAM output and this flop.
    always @(posedge clk) begin
        if (phase == PHASE_B)
            basis_hold <= {UNITY, 18'sd0};
        else
            basis_hold <= basis_word;
    end

    // SLOT BOOKKEEPING
    // Aborted tones are always the newest ones, so a kill only cuts the tail and
    // the write pointer moves back to the oldest slot it freed.
    // The last sample of a tone is never its first, so it is written exactly
    // when the slot is accepting.
    wire       consume_slot = (phase == PHASE_C || phase == PHASE_B) && phase_end && !kill_tone;
    wire       tone_done    = in_valid && in_last && accepting && !rst;
    wire [1:0] slot_kill    = {2{kill}} & (slot_valid | slot_filling) & ~(slot_tag ^ {2{kill_tag}});

    reg [1:0] slot_valid_next, slot_filling_next, slot_tag_next, slot_bypass_next, loaded_next;
    reg       slot_write_next, slot_read_next;

    always @* begin
        slot_tag_next    = slot_tag;
        slot_bypass_next = slot_bypass;
        if (input_claim) begin
            slot_tag_next[slot_write]    = in_tag;
            slot_bypass_next[slot_write] = in_bypass;
        end
        loaded_next = loaded;
        if (half_clear)
            loaded_next[half_index] = 1'b0;
        if (bc_valid && bc_last)
            loaded_next[bc_half] = 1'b1;

        slot_valid_next   = slot_valid;
        slot_filling_next = slot_filling;
        slot_write_next   = slot_write;
        slot_read_next    = slot_read;
        if (input_claim)
            slot_filling_next[slot_write] = 1'b1;
        if (tone_done) begin
            slot_filling_next[slot_write] = 1'b0;
            slot_valid_next[slot_write]   = 1'b1;
            slot_write_next               = ~slot_write;
        end
        if (consume_slot) begin
            slot_valid_next[slot_read] = 1'b0;
            slot_read_next             = ~slot_read;
        end
        slot_valid_next   = slot_valid_next & ~slot_kill;
        slot_filling_next = slot_filling_next & ~slot_kill;
        if (slot_kill == 2'b11)
            slot_write_next = slot_read_next;
        else if (slot_kill[0])
            slot_write_next = 1'b0;
        else if (slot_kill[1])
            slot_write_next = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_valid   <= 2'b00;
            slot_filling <= 2'b00;
            slot_tag     <= 2'b00;
            slot_bypass  <= 2'b00;
            slot_write   <= 1'b0;
            slot_read    <= 1'b0;
            start_if_head <= 2'b00;
            accepting    <= 1'b0;
            slot_free    <= 1'b1;
            loaded       <= 2'b00;
        end else begin
            slot_valid   <= slot_valid_next;
            slot_filling <= slot_filling_next;
            slot_tag     <= slot_tag_next;
            slot_bypass  <= slot_bypass_next;
            slot_write   <= slot_write_next;
            slot_read    <= slot_read_next;
            loaded       <= loaded_next;
            slot_free    <= !slot_valid_next[slot_write_next] && !slot_filling_next[slot_write_next];
            // A slot is claimed many cycles before it turns valid, so its tag and
            // bypass flag are already registered here.
            start_if_head <= {2{may_start_next && !cancel}} & slot_valid_next &
                             (slot_bypass | {loaded_next[slot_tag[1]], loaded_next[slot_tag[0]]});
            if (kill || tone_done)
                accepting <= 1'b0;
            else if (in_valid && in_first)
                accepting <= input_claim;
        end
    end

    // ISSUE SEQUENCE
    // The next state is formed here so that the basis RAM can be addressed one
    // cycle ahead of the issue, giving its output a register of its own.
    always @* begin
        phase_next  = phase;
        at_end_next = at_end;
        tag_next    = tone_tag;
        slot_next   = tone_slot;
        gap_next    = (gap == 2'd0) ? 2'd0 : gap - 2'd1;
        if (kill_tone) begin
            phase_next  = IDLE;
            at_end_next = 1'b0;
            tag_next    = 1'b0;
            slot_next   = 1'b0;
        end else if (start_next) begin
            phase_next  = slot_bypass[head] ? PHASE_B : PHASE_C;
            at_end_next = 1'b0;
            tag_next    = slot_tag[head];
            slot_next   = head;
        end else if (phase == PHASE_C && phase_end) begin
            phase_next  = PHASE_P;
            at_end_next = 1'b0;
            gap_next    = 2'd2;
        end else if (phase != IDLE && phase_end) begin
            phase_next  = IDLE;
            at_end_next = 1'b0;
        end else if (phase != IDLE && gap == 2'd0) begin
            at_end_next = (phase == PHASE_B) ? step == 7'd30 : step == 7'd126;
        end
    end

    // The step and address decisions are written out flat instead of being
    // read from the sequence above, so that synthesis keeps each of them two
    // LUTs from the flops. A start and a kill are never taken together,
    // because one needs cancel low and the other high.
    wire busy          = phase != IDLE;
    wire next_is_c     = start_next ? !slot_bypass[head] : !kill_tone && phase == PHASE_C && !phase_end;

    always @* begin
        step_cleared  = start_next || kill_tone || (busy && phase_end);
        step_counting = !start_next && !kill_tone && busy && !phase_end && gap == 2'd0;
        step_next     = step_cleared ? 7'd0 : step_counting ? step_plus_one : step;
    end

    // Decisions that only depend on the issue state are taken a cycle early
    // from its next value, to keep the RAM address path short. The step after
    // next comes from adders beside the step, not after it.
    wire [6:0] step_after = step_cleared ? 7'd1 : step_counting ? step_plus_two : step_plus_one;

    // may_start and head_flip of the next cycle, written out from the issue
    // state so that the start and kill decisions only enter their last LUT
    wire last_step_next = gap == 2'd0 && !at_end && ((phase == PHASE_B) ? step == 7'd30 : step == 7'd126);
    wire start_base     = phase == IDLE || (phase != PHASE_C && (at_end || last_step_next));
    wire flip_base      = phase == PHASE_B && gap == 2'd0 && !at_end && step == 7'd30;

    assign may_start_next = kill_tone || (!start_next && start_base);

    // tag of the tone in issue next cycle, one-hot, for the kill register
    wire       tone_stays = !kill_tone && busy && !(phase != PHASE_C && phase_end);
    wire [1:0] tag_ahead  = start_next ? {slot_tag[head], !slot_tag[head]} : {2{tone_stays}} & {tone_tag, !tone_tag};

    always @(posedge clk) begin
        if (rst) begin
            phase     <= IDLE;
            step      <= 7'd0;
            at_end    <= 1'b0;
            tone_tag  <= 1'b0;
            tone_slot <= 1'b0;
            kill_tone <= 1'b0;
            head_flip <= 1'b0;
            gap       <= 2'd0;
        end else begin
            gap       <= gap_next;
            phase     <= phase_next;
            step      <= step_next;
            at_end    <= at_end_next;
            tone_tag  <= tag_next;
            tone_slot <= slot_next;
            kill_tone <= cancel && tag_ahead[cancel_tag];
            head_flip <= !kill_tone && !start_next && flip_base;
        end
    end

    // RAM addresses
    always @(posedge clk) begin
        h_address    <= {slot_next, next_is_c ? step_next[4:0] : {step_next[0], step_next[4:1]}};
        step_address <= next_is_c ? step_after : {step_after[1:0], step_after[2], step_after[6:3]};
    end

    // STAGE 1 FLAGS
    // Only the valid flag is cleared. The others are read with it, and every
    // pass restarts its sums on its first step.
    always @(posedge clk) begin
        if (rst || kill_tone || phase == IDLE || gap != 2'd0)
            s1_valid <= 1'b0;
        else
            s1_valid <= 1'b1;
    end

    always @(posedge clk) begin
        s1_mode_c  <= phase == PHASE_C;
        s1_first   <= (phase == PHASE_C) ? (step[4:0] == 5'd0) :
                      (phase == PHASE_P) ? (step[1:0] == 2'd0) : 1'b1;
        s1_last    <= (phase == PHASE_C) ? (step[4:0] == 5'd31) :
                      (phase == PHASE_P) ? (step[1:0] == 2'd3) : 1'b1;
        s1_end     <= phase != PHASE_C && phase_end;
        s1_from_h  <= phase != PHASE_P;
        s1_vector  <= step[1:0];
        s1_newest  <= step[1:0] == 2'd3;
        s1_tag     <= tone_tag;
        s1_antenna <= (phase == PHASE_C) ? {3'd0, c_vector} :
                      (phase == PHASE_B) ? b_antenna : p_antenna;
    end

    // STAGE 2 TO 5 FLAGS
    // The multipliers keep a pipeline register between their operand and product
    // registers, so the flags wait one extra stage (s2d).
    reg       s2d_valid, s2d_tag, s2d_mode_c, s2d_first, s2d_last, s2d_end;
    reg [4:0] s2d_antenna;

    wire k1  = kill && s1_tag == kill_tag;
    wire k2  = kill && s2_tag == kill_tag;
    wire k2d = kill && s2d_tag == kill_tag;

    always @(posedge clk) begin
        if (rst)
            s2d_valid <= 1'b0;
        else
            s2d_valid <= s2_valid && !k2;
        s2d_tag     <= s2_tag;
        s2d_mode_c  <= s2_mode_c;
        s2d_first   <= s2_first;
        s2d_last    <= s2_last;
        s2d_end     <= s2_end;
        s2d_antenna <= s2_antenna;
    end
    wire k3 = kill && s3_tag == kill_tag;
    wire k4 = kill && s4_tag == kill_tag;

    always @(posedge clk) begin
        if (rst) begin
            {s2_valid, s3_valid, s4_valid, s5_valid} <= 4'b0000;
        end else begin
            s2_valid <= s1_valid && !k1;
            s3_valid <= s2d_valid && !k2d;
            s4_valid <= s3_valid && !k3;
            s5_valid <= s4_valid && !k4;
        end
    end

    always @(posedge clk) begin
        {s2_tag, s3_tag, s4_tag, s5_tag}             <= {s1_tag, s2d_tag, s3_tag, s4_tag};
        {s2_mode_c, s3_mode_c, s4_mode_c, s5_mode_c} <= {s1_mode_c, s2d_mode_c, s3_mode_c, s4_mode_c};
        {s2_first, s3_first, s4_first}               <= {s1_first, s2d_first, s3_first};
        {s2_last, s3_last, s4_last, s5_last}         <= {s1_last, s2d_last, s3_last, s4_last};
        {s2_end, s3_end, s4_end, s5_end}             <= {s1_end, s2d_end, s3_end, s4_end};
        s2_antenna <= s1_antenna;
        s3_antenna <= s2d_antenna;
        s4_antenna <= s3_antenna;
        s5_antenna <= s4_antenna;
    end

    // STAGE 1 OPERANDS
    // h is read a stage early from a registered address.
    reg  [31:0] h_word;

    always @(posedge clk)
        h_word <= h_address[4] ? input_b[{h_address[5], h_address[3:0]}]
                               : input_a[{h_address[5], h_address[3:0]}];

    // A p pass takes c_0 to c_2 from LUT RAM and c_3 from the register that
    // the c pass saturated it into. c_3 is complete in the cycle before its
    // first use, which is what the two idle cycles between the passes are for.
    reg signed [17:0] x_next_re, x_next_im;

    always @* begin
        if (s1_from_h) begin
            x_next_re = {{2{h_word[31]}}, h_word[31:16]};
            x_next_im = {{2{h_word[15]}}, h_word[15:0]};
        end else if (s1_newest) begin
            x_next_re = c_newest_re;
            x_next_im = c_newest_im;
        end else begin
            x_next_re = c_re[s1_vector];
            x_next_im = c_im[s1_vector];
        end
    end

    // STAGE 2 AND 3 PRODUCTS AND SUMS
    // c = conj(q) h, p = q c
    proj_mult complex_product (
        .clk       (clk),
        .x_re      (x_next_re),
        .x_im      (x_next_im),
        .q_re      (basis_hold[35:18]),
        .q_im      (basis_hold[17:0]),
        .conjugate (s3_mode_c),
        .sum_re    (sum_re),
        .sum_im    (sum_im)
    );

    // STAGE 4 ACCUMULATE
    wire signed [39:0] base_re = s4_first ? (s4_mode_c ? ROUND_C : ROUND_P) : acc_re;
    wire signed [39:0] base_im = s4_first ? (s4_mode_c ? ROUND_C : ROUND_P) : acc_im;

    always @(posedge clk) begin
        acc_re <= base_re + {{3{sum_re[36]}}, sum_re};
        acc_im <= base_im + {{3{sum_im[36]}}, sum_im};
    end

    // STAGE 5 SATURATE
    // coefficients
    reg       c_write;
    reg [1:0] c_vector_write;

    always @(posedge clk) begin
        if (rst)
            c_write <= 1'b0;
        else
            c_write <= s5_valid && s5_last && s5_mode_c;
        c_vector_write <= s5_antenna[1:0];
        if (s5_valid && s5_last && s5_mode_c) begin
            c_newest_re <= sat_c(acc_re[39:17]);
            c_newest_im <= sat_c(acc_im[39:17]);
        end
    end

    always @(posedge clk) begin
        if (c_write) begin
            c_re[c_vector_write] <= c_newest_re;
            c_im[c_vector_write] <= c_newest_im;
        end
    end

    // The c pass writes one coefficient every 32 cycles, so the newest one
    // stays in its register for at least 32 cycles after c_write.
    assign coefficient       = {c_newest_re, c_newest_im};
    assign coefficient_valid = c_write;

    // projected samples
    reg        s6_write, s6_end, s6_tag;
    reg [4:0]  s6_antenna;
    reg [31:0] s6_word;

    always @(posedge clk) begin
        if (rst)
            s6_write <= 1'b0;
        else
            s6_write <= s5_valid && s5_last && !s5_mode_c && !(kill && s5_tag == kill_tag);
        s6_end     <= s5_end;
        s6_tag     <= s5_tag;
        s6_antenna <= s5_antenna;
        s6_word    <= {sat_p(acc_re[39:15]), sat_p(acc_im[39:15])};
    end

    // STAGE 6 OUTPUT WRITE
    wire output_write = s6_write && !rst && !(kill && s6_tag == kill_tag);

    always @(posedge clk) begin
        if (output_write && !s6_antenna[4])
            output_a[{out_write, s6_antenna[3:0]}] <= s6_word;
        if (output_write && s6_antenna[4])
            output_b[{out_write, s6_antenna[3:0]}] <= s6_word;
    end

    wire [1:0] out_kill = {2{kill}} & out_valid & ~(out_tag ^ {2{kill_tag}});
    wire       out_done = output_write && s6_end;

    reg [1:0] out_valid_next;
    reg       out_write_next, out_read_next;

    always @* begin
        out_valid_next = out_valid;
        out_write_next = out_write;
        out_read_next  = out_read;
        if (out_done) begin
            out_valid_next[out_write] = 1'b1;
            out_write_next            = ~out_write;
        end
        if (out_pop) begin
            out_valid_next[out_read] = 1'b0;
            out_read_next            = ~out_read;
        end
        out_valid_next = out_valid_next & ~out_kill;
        if (out_kill == 2'b11)
            out_write_next = out_read_next;
        else if (out_kill[0])
            out_write_next = 1'b0;
        else if (out_kill[1])
            out_write_next = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 2'b00;
            out_tag   <= 2'b00;
            out_write <= 1'b0;
            out_read  <= 1'b0;
            overrun   <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            out_write <= out_write_next;
            out_read  <= out_read_next;
            if (out_done)
                out_tag[out_write] <= s6_tag;
            if ((output_write && out_valid[out_write]) || (in_valid && in_first && !input_claim))
                overrun <= 1'b1;
        end
    end

    assign out_ready = out_valid[out_read];

    always @(posedge clk) begin
        out_a <= output_a[{out_read, out_index}];
        out_b <= output_b[{out_read, out_index}];
    end

endmodule

`default_nettype wire
