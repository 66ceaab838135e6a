// Projection of every LS tone onto the user's committed basis, with store, broadcast and reorder.
`timescale 1ns / 1ps
`default_nettype none

module proj_top #(
    parameter TONES = 768
) (
    input  wire        clk_dp,
    input  wire        rst_dp,

    input  wire        ls_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  ls_tone,         // only bits 2:0 choose the lane
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]  ls_antenna,
    input  wire [15:0] ls_a_re,
    input  wire [15:0] ls_a_im,
    input  wire [15:0] ls_b_re,
    input  wire [15:0] ls_b_im,
    input  wire        sym_start,
    input  wire [5:0]  sym_user,
    input  wire [15:0] sym_symbol,
    input  wire        sym_end,
    input  wire        sym_abort,

    input  wire [5:0]  proj_user,
    input  wire        proj_initial,
    input  wire        proj_bypass,
    input  wire [15:0] proj_h2,
    output reg         proj_ready,

    output reg         txa_we,
    output reg  [35:0] txa_data,
    // The transmit FIFOs drain faster than the lanes fill them, so the reorder
    // never waits on them. The testbench checks full at every write.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0] txa_level,
    input  wire        txa_full,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         txb_we,
    output reg  [35:0] txb_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0] txb_level,
    input  wire        txb_full,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        commit_start,
    input  wire [5:0]  commit_user,
    input  wire        commit_queue,
    input  wire [15:0] commit_h1,
    input  wire [15:0] commit_h2,
    output reg         commit_done,
    output reg  [7:0]  upd_out_addr,
    input  wire [35:0] upd_out_data,
    output reg         bqa_we,
    output reg  [35:0] bqa_data,
    output reg         bqb_we,
    output reg  [35:0] bqb_data,

    input  wire        bcopy_start,
    input  wire [5:0]  bcopy_user,
    input  wire        bcopy_initial,
    output reg         bcopy_valid,
    output reg  [9:0]  bcopy_addr,
    output reg  [35:0] bcopy_data,
    output reg         bcopy_done,

    input  wire        basis_rd_req,
    input  wire [12:0] basis_rd_addr,
    output reg         basis_rd_ack,
    output reg  [31:0] basis_rd_data,

    output reg         energy_valid = 1'b0,
    output reg  [5:0]  energy_user,
    output reg  [47:0] energy_total,
    output reg  [47:0] energy_residual
);

    localparam LANES      = 8;
    localparam COUNT_BITS = $clog2(TONES + 1);

    // RESET DISTRIBUTION
    // Both forks and every lane take their own registered copy of rst_dp, so
    // no reset net spans the lanes. They leave reset a cycle after the
    // control, which gives them no work before a symbol starts. The control
    // keeps rst_dp, so the host read port takes a request in the first cycle
    // after it.
    wire             rst = rst_dp;
    wire [1:0]       rst_fork;
    wire [LANES-1:0] rst_lane;

    reset_tree #(.COPIES(LANES + 2), .DEPTH(1)) resets (
        .clk(clk_dp), .rst_in(rst_dp), .rst_out({rst_lane, rst_fork}));

    localparam [1:0] KIND_SAMPLE = 2'd0, KIND_START = 2'd1, KIND_END = 2'd2, KIND_ABORT = 2'd3;

    // Q1.15 word of a Q2.16 component, rounded half up and then saturated in
    // the next cycle
    function signed [17:0] link_round(input signed [17:0] value);
        link_round = (value >>> 1) + $signed({17'd0, value[0]});
    endfunction

    function [15:0] link_saturate(input signed [17:0] rounded);
        begin
            if (rounded[17:15] == 3'b000 || (rounded[17:15] == 3'b111 && rounded[14:0] != 15'd0))
                link_saturate = rounded[15:0];
            else if (rounded[17])
                link_saturate = 16'h8001;
            else
                link_saturate = 16'h7fff;
        end
    endfunction

    // DFT columns 0, 8, 16 and 24 of a 32-point DFT, 2^16 / sqrt(32) = 11585
    function [35:0] initial_word(input [1:0] vector, input [1:0] antenna);
        reg [1:0] turn;
        begin
            turn = {antenna[1] & vector[0] ^ antenna[0] & vector[1], antenna[0] & vector[0]};
            case (turn)
                2'd0:    initial_word = {18'sd11585, 18'sd0};
                2'd1:    initial_word = {18'sd0, 18'sd11585};
                2'd2:    initial_word = {-18'sd11585, 18'sd0};
                default: initial_word = {18'sd0, -18'sd11585};
            endcase
        end
    endfunction

    // SYMBOL INPUT
    reg                  input_tag;
    reg                  input_active;
    reg                  input_bypass;
    reg [COUNT_BITS-1:0] input_count;

    reg [1:0]            record_valid, record_ended, record_aborted, record_bypass;
    reg [5:0]            record_user   [0:1];
    reg [15:0]           record_symbol [0:1];
    reg [15:0]           record_h2     [0:1];
    reg [COUNT_BITS-1:0] record_count  [0:1];

    wire reorder_finish;
    reg  reorder_tag;

    always @(posedge clk_dp) begin
        if (rst) begin
            input_tag      <= 1'b0;
            input_active   <= 1'b0;
            input_bypass   <= 1'b0;
            record_valid   <= 2'b00;
            record_ended   <= 2'b00;
            record_aborted <= 2'b00;
            record_bypass  <= 2'b00;
        end else begin
            if (reorder_finish)
                record_valid[reorder_tag] <= 1'b0;
            if (sym_start) begin
                input_tag                  <= ~input_tag;
                input_active               <= 1'b1;
                input_bypass               <= proj_bypass;
                record_valid[~input_tag]   <= 1'b1;
                record_ended[~input_tag]   <= 1'b0;
                record_aborted[~input_tag] <= 1'b0;
                record_bypass[~input_tag]  <= proj_bypass;
            end else if (input_active && sym_end) begin
                input_active              <= 1'b0;
                record_ended[input_tag]   <= 1'b1;
            end else if (input_active && sym_abort) begin
                input_active              <= 1'b0;
                record_aborted[input_tag] <= 1'b1;
            end
        end
    end

    // The count and header fields are read only while their record is valid.
    always @(posedge clk_dp) begin
        if (sym_start) begin
            input_count               <= {COUNT_BITS{1'b0}};
            record_user[~input_tag]   <= sym_user;
            record_symbol[~input_tag] <= sym_symbol;
            record_h2[~input_tag]     <= proj_h2;
        end else if (input_active && sym_end) begin
            record_count[input_tag] <= input_count;
        end else if (input_active && !sym_abort && ls_valid && ls_antenna == 4'd15) begin
            input_count <= input_count + 1'b1;
        end
    end

    // INPUT TREE
    // Samples and symbol events reach the lanes through the same three register
    // levels (root, fork and lane), so a kill or a half clear never overtakes a
    // sample.
    reg        in0_valid, in0_first, in0_last, in0_tag, in0_bypass;
    reg        in0_clear, in0_clear_half, in0_kill, in0_kill_tag;
    reg [2:0]  in0_lane;
    reg [3:0]  in0_antenna;
    reg [31:0] in0_a, in0_b;

    always @(posedge clk_dp) begin
        if (rst) begin
            in0_valid <= 1'b0;
            in0_clear <= 1'b0;
            in0_kill  <= 1'b0;
        end else begin
            in0_valid <= ls_valid && input_active;
            in0_clear <= sym_start;
            in0_kill  <= input_active && sym_abort && !sym_start && !sym_end;
        end
    end

    always @(posedge clk_dp) begin
        in0_first      <= ls_antenna == 4'd0;
        in0_last       <= ls_antenna == 4'd15;
        in0_tag        <= input_tag;
        in0_bypass     <= input_bypass;
        in0_clear_half <= ~input_tag;
        in0_kill_tag   <= input_tag;
        in0_lane       <= ls_tone[2:0];
        in0_antenna    <= ls_antenna;
        in0_a          <= {ls_a_re, ls_a_im};
        in0_b          <= {ls_b_re, ls_b_im};
    end

    // STORE SEQUENCER
    localparam [2:0] SEQ_IDLE = 3'd0, SEQ_BCAST = 3'd1, SEQ_HEAD0 = 3'd2, SEQ_HEAD1 = 3'd3,
                     SEQ_COMMIT = 3'd4, SEQ_TAIL = 3'd5, SEQ_BCOPY = 3'd6;

    reg [2:0]  seq_state;
    reg [7:0]  seq_count;
    reg        bcast_pending, bcast_initial, bcast_half;
    reg [5:0]  bcast_user;
    reg        commit_pending, commit_frame;
    reg [5:0]  commit_slot;
    reg [15:0] commit_symbol, commit_updates;
    reg        copy_pending, copy_initial;
    reg [5:0]  copy_user;
    reg        host_pending;
    reg [12:0] host_addr;
    reg [5:0]  seq_user;
    reg        seq_initial, seq_half;

    wire seq_reading = seq_state == SEQ_BCAST || seq_state == SEQ_BCOPY;
    wire seq_issue   = seq_reading && !host_pending;
    wire seq_last    = seq_count[6:0] == 7'd127;

    always @(posedge clk_dp) begin
        if (rst) begin
            bcast_pending  <= 1'b0;
            commit_pending <= 1'b0;
            copy_pending   <= 1'b0;
            host_pending   <= 1'b0;
        end else begin
            if (sym_start && !proj_bypass)
                bcast_pending <= 1'b1;
            else if (seq_state == SEQ_IDLE && bcast_pending)
                bcast_pending <= 1'b0;
            if (commit_start)
                commit_pending <= 1'b1;
            else if (seq_state == SEQ_IDLE && !bcast_pending && commit_pending)
                commit_pending <= 1'b0;
            if (bcopy_start)
                copy_pending <= 1'b1;
            else if (seq_state == SEQ_IDLE && !bcast_pending && !commit_pending && copy_pending)
                copy_pending <= 1'b0;
            host_pending <= basis_rd_req;
        end
    end

    // request fields
    always @(posedge clk_dp) begin
        if (sym_start && !proj_bypass) begin
            bcast_initial <= proj_initial;
            bcast_half    <= ~input_tag;
            bcast_user    <= proj_user;
        end
        if (commit_start) begin
            commit_frame   <= commit_queue;
            commit_slot    <= commit_user;
            commit_symbol  <= commit_h1;
            commit_updates <= commit_h2;
        end
        if (bcopy_start) begin
            copy_initial <= bcopy_initial;
            copy_user    <= bcopy_user;
        end
        if (basis_rd_req)
            host_addr <= basis_rd_addr;
    end

    // Broadcast goes first, because the lanes of a new symbol wait for it.
    always @(posedge clk_dp) begin
        if (seq_state == SEQ_IDLE) begin
            if (bcast_pending) begin
                seq_user    <= bcast_user;
                seq_initial <= bcast_initial;
                seq_half    <= bcast_half;
            end else if (commit_pending) begin
                seq_user    <= commit_slot;
                seq_initial <= 1'b0;
            end else if (copy_pending) begin
                seq_user    <= copy_user;
                seq_initial <= copy_initial;
            end
        end
    end

    always @(posedge clk_dp) begin
        if (rst) begin
            seq_state <= SEQ_IDLE;
            seq_count <= 8'd0;
        end else begin
            case (seq_state)
                SEQ_IDLE: begin
                    seq_count <= 8'd0;
                    if (bcast_pending)
                        seq_state <= SEQ_BCAST;
                    else if (commit_pending)
                        seq_state <= commit_frame ? SEQ_HEAD0 : SEQ_COMMIT;
                    else if (copy_pending)
                        seq_state <= SEQ_BCOPY;
                end
                SEQ_BCAST, SEQ_BCOPY: begin
                    if (seq_issue) begin
                        seq_count <= seq_count + 8'd1;
                        if (seq_last)
                            seq_state <= SEQ_IDLE;
                    end
                end
                SEQ_HEAD0:
                    seq_state <= SEQ_HEAD1;
                SEQ_HEAD1:
                    seq_state <= SEQ_COMMIT;
                SEQ_COMMIT: begin
                    seq_count <= seq_count + 8'd1;
                    if (seq_count == 8'd131)
                        seq_state <= SEQ_TAIL;
                end
                default:
                    seq_state <= SEQ_IDLE;
            endcase
        end
    end

    // COMMIT
    // The update buffer answers one cycle after its address, so the word index
    // is carried two cycles to meet its data. The data is registered before any
    // logic, because it comes from a block RAM in the update unit.
    reg        commit_read, word_ready, store_we;
    reg [6:0]  word_index;
    reg [12:0] store_write_addr;
    reg [35:0] store_write_data;

    always @(posedge clk_dp) begin
        if (rst) begin
            commit_read      <= 1'b0;
            word_ready       <= 1'b0;
            store_we         <= 1'b0;
            store_write_addr <= 13'd0;
            store_write_data <= 36'd0;
            commit_done      <= 1'b0;
        end else begin
            commit_read      <= seq_state == SEQ_COMMIT && !seq_count[7];
            word_ready       <= commit_read;
            store_we         <= word_ready;
            store_write_addr <= {seq_user, word_index};
            store_write_data <= upd_out_data;
            commit_done      <= seq_state == SEQ_TAIL;
        end
    end

    always @(posedge clk_dp) begin
        upd_out_addr <= seq_count;
        word_index   <= upd_out_addr[6:0];
    end

    // BASIS QUEUES
    // A queue word is rounded one cycle after its store write and saturated
    // the next. The last one still lands a cycle ahead of the end word.
    reg               round_valid, round_link_b;
    reg signed [17:0] round_re, round_im;

    always @(posedge clk_dp) begin
        if (rst)
            round_valid <= 1'b0;
        else
            round_valid <= store_we && commit_frame;
        round_link_b <= store_write_addr[4];
        round_re     <= link_round(store_write_data[35:18]);
        round_im     <= link_round(store_write_data[17:0]);
    end

    always @(posedge clk_dp) begin
        if (rst) begin
            bqa_we <= 1'b0;
            bqb_we <= 1'b0;
        end else begin
            bqa_we <= seq_state == SEQ_HEAD0 || seq_state == SEQ_HEAD1 || (round_valid && !round_link_b) ||
                      (seq_state == SEQ_TAIL && commit_frame);
            bqb_we <= seq_state == SEQ_HEAD0 || seq_state == SEQ_HEAD1 || (round_valid && round_link_b) ||
                      (seq_state == SEQ_TAIL && commit_frame);
        end
    end

    wire [35:0] queue_word = seq_state == SEQ_HEAD0 ? {KIND_START, 2'b00, 4'h2, 6'd0, seq_user, commit_symbol} :
                             seq_state == SEQ_HEAD1 ? {KIND_START, 2'b00, commit_updates, 16'd0} :
                             round_valid ? {KIND_SAMPLE, 2'b00, link_saturate(round_re), link_saturate(round_im)} :
                             {KIND_END, 34'd0};

    always @(posedge clk_dp) begin
        bqa_data <= queue_word;
        bqb_data <= queue_word;
    end

    // STORE
    // Each bank is 2,048 words deep and 9 bits wide per block RAM, so a read
    // selects one of four banks. Every RAM output goes straight into its own
    // register, because the RAM clock-to-output leaves about 1.7 ns of the
    // 167 MHz period for routing.
    localparam [1:0] OWNER_NONE = 2'd0, OWNER_BCAST = 2'd1, OWNER_COPY = 2'd2, OWNER_HOST = 2'd3;

    reg  [10:0] read_addr;
    reg  [1:0]  read_owner, bank_owner, hold_owner;
    reg  [11:0] read_meta, bank_meta;   // {initial, last, half, word, bank}
    reg  [11:0] hold_meta;
    reg  [35:0] bank_hold [0:3];
    reg  [35:0] hold_initial;
    reg  [35:0] store_word;
    reg  [1:0]  word_owner;
    reg         word_last, word_half;
    reg  [6:0]  word_word;
    wire [35:0] bank_out [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            // A host read that meets a commit write may see either word.
            (* no_rw_check *)
            reg [35:0] memory [0:2047];     // users 16 bank to 16 bank + 15
            reg [35:0] read_data;

            always @(posedge clk_dp) begin
                if (store_we && !rst && store_write_addr[12:11] == bank)
                    memory[store_write_addr[10:0]] <= store_write_data;
                read_data <= memory[read_addr];
            end

            assign bank_out[bank] = read_data;
        end
    endgenerate

    // The owner says which consumer takes the word, so only it is reset.
    always @(posedge clk_dp) begin
        if (rst) begin
            read_owner <= OWNER_NONE;
            bank_owner <= OWNER_NONE;
            hold_owner <= OWNER_NONE;
            word_owner <= OWNER_NONE;
        end else begin
            read_owner <= host_pending ? OWNER_HOST : !seq_issue ? OWNER_NONE :
                          seq_state == SEQ_BCAST ? OWNER_BCAST : OWNER_COPY;
            bank_owner <= read_owner;
            hold_owner <= bank_owner;
            word_owner <= hold_owner;
        end
    end

    integer bank_index;
    always @(posedge clk_dp) begin
        if (host_pending) begin
            read_addr <= host_addr[10:0];
            read_meta <= {1'b0, 1'b0, 1'b0, host_addr[6:0], host_addr[12:11]};
        end else begin
            read_addr <= {seq_user[3:0], seq_count[6:0]};
            read_meta <= {seq_initial, seq_last, seq_half, seq_count[6:0], seq_user[5:4]};
        end
        bank_meta <= read_meta;

        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
            bank_hold[bank_index] <= bank_out[bank_index];
        hold_initial <= initial_word(bank_meta[8:7], bank_meta[3:2]);
        hold_meta    <= bank_meta;

        store_word <= hold_meta[11] ? hold_initial : bank_hold[hold_meta[1:0]];
        word_last  <= hold_meta[10];
        word_half  <= hold_meta[9];
        word_word  <= hold_meta[8:2];
    end

    // STORE CONSUMERS
    // A host read is rounded and saturated in two cycles, like the queue words.
    reg        bc0_valid, bc0_half, bc0_last;
    reg [6:0]  bc0_word;
    reg [35:0] bc0_data;
    reg        host_valid;
    reg [17:0] host_re, host_im;

    always @(posedge clk_dp) begin
        if (rst) begin
            bc0_valid    <= 1'b0;
            bcopy_valid  <= 1'b0;
            bcopy_done   <= 1'b0;
            host_valid   <= 1'b0;
            basis_rd_ack <= 1'b0;
        end else begin
            bc0_valid    <= word_owner == OWNER_BCAST;
            bcopy_valid  <= word_owner == OWNER_COPY;
            bcopy_done   <= bcopy_valid && bcopy_addr == 10'd655;
            host_valid   <= word_owner == OWNER_HOST;
            basis_rd_ack <= host_valid;
        end
    end

    always @(posedge clk_dp) begin
        bc0_half      <= word_half;
        bc0_last      <= word_last;
        bc0_word      <= word_word;
        bc0_data      <= store_word;
        bcopy_addr    <= 10'd528 + {3'd0, word_word};
        bcopy_data    <= store_word;
        host_re       <= link_round(store_word[35:18]);
        host_im       <= link_round(store_word[17:0]);
        basis_rd_data <= {link_saturate(host_re), link_saturate(host_im)};
    end

    // LANES
    wire [LANES-1:0] lane_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0] lane_overrun;      // watched by the testbench
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]      lane_out_a [0:LANES-1];
    wire [31:0]      lane_out_b [0:LANES-1];
    wire [35:0]      lane_coefficient [0:LANES-1];
    wire [LANES-1:0] lane_coefficient_valid;
    reg  [LANES-1:0] lane_pop;
    reg  [3:0]       emit_index;
    reg              emit_last;         // emit_index is 15
    wire             emit_clear;
    wire             emit_step;

    // FORKS
    // Each fork register feeds four lanes, and each lane registers its own copy.
    localparam CONTROL_WIDTH = 4;
    localparam DATA_WIDTH    = 80 + 42;

    wire [CONTROL_WIDTH-1:0] control_in = {in0_valid, in0_clear, in0_kill, bc0_valid};
    wire [DATA_WIDTH-1:0]    data_in    = {in0_lane, in0_first, in0_last, in0_antenna, in0_a, in0_b,
                                           in0_tag, in0_bypass, in0_clear_half, in0_kill_tag,
                                           bc0_half, bc0_last, bc0_word, bc0_data};
    wire [CONTROL_WIDTH-1:0] control_out [0:1];
    wire [DATA_WIDTH-1:0]    data_out [0:1];

    genvar branch;
    generate
        for (branch = 0; branch < 2; branch = branch + 1) begin : gen_fork
            proj_fork #(.CONTROL_WIDTH(CONTROL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) fork_unit (
                .clk       (clk_dp),
                .rst       (rst_fork[branch]),
                .control_d (control_in),
                .data_d    (data_in),
                .control_q (control_out[branch]),
                .data_q    (data_out[branch])
            );
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [CONTROL_WIDTH-1:0] control = control_out[lane / 4];
            wire [DATA_WIDTH-1:0]    tree    = data_out[lane / 4];

            // Each lane reads its output buffer with its own copy of
            // emit_index. The shared register addressed the LUT RAM of all
            // eight lanes and was the longest routed net of the design.
            reg [3:0] index_copy = 4'd0;

            (* keep *)
            always @(posedge clk_dp) begin
                if (rst || emit_clear)
                    index_copy <= 4'd0;
                else if (emit_step)
                    index_copy <= index_copy + 4'd1;
            end

            proj_lane lane_unit (
                .clk            (clk_dp),
                .rst            (rst_lane[lane]),
                .sample_valid   (control[3] && tree[121:119] == lane),
                .sample_first   (tree[118]),
                .sample_last    (tree[117]),
                .sample_antenna (tree[116:113]),
                .sample_a       (tree[112:81]),
                .sample_b       (tree[80:49]),
                .sample_tag     (tree[48]),
                .sample_bypass  (tree[47]),
                .clear          (control[2]),
                .clear_half     (tree[46]),
                .cancel         (control[1]),
                .cancel_tag     (tree[45]),
                .load_valid     (control[0]),
                .load_half      (tree[44]),
                .load_last      (tree[43]),
                .load_word      (tree[42:36]),
                .load_data      (tree[35:0]),
                .out_ready      (lane_ready[lane]),
                .out_pop        (lane_pop[lane]),
                .out_index      (index_copy),
                .out_a          (lane_out_a[lane]),
                .out_b          (lane_out_b[lane]),
                .coefficient       (lane_coefficient[lane]),
                .coefficient_valid (lane_coefficient_valid[lane]),
                .overrun        (lane_overrun[lane])
            );
        end
    endgenerate

    // ENERGY CONTROL
    // The next symbol is held off through proj_ready until the figures of this
    // one are latched, so a single set of accumulators serves every symbol.
    // A symbol start clears the accumulators by a token that follows the
    // squares through their pipelines, so the squares of an aborted symbol
    // still in flight land ahead of the clear.
    reg        energy_running;          // from sym_start until latched or aborted
    reg        energy_ended;
    reg        energy_settled;          // ended, nothing in flight, result register free
    reg        finish_high, finish_clamp;
    reg        result_full;             // figures wait for their trailer
    reg        b_any;                   // the b FIFO holds an entry
    reg [6:1]  clear_flight;
    reg [7:1]  square_flight;
    reg [6:1]  coefficient_flight;
    reg        coefficients_done;
    reg [2:0]  kill_after;
    wire       trailer_taken;
    wire       energy_clear = clear_flight[6];
    wire       finish_start = energy_settled && energy_running;
    wire       discard      = in0_kill || |kill_after;

    always @(posedge clk_dp) begin
        if (rst) begin
            energy_running <= 1'b0;
            energy_ended   <= 1'b0;
            energy_settled <= 1'b0;
            finish_high    <= 1'b0;
            finish_clamp   <= 1'b0;
            result_full    <= 1'b0;
            clear_flight   <= 6'd0;
            kill_after     <= 3'd0;
        end else begin
            if (sym_start)
                energy_running <= 1'b1;
            else if (in0_kill || finish_start)
                energy_running <= 1'b0;
            if (sym_start)
                energy_ended <= 1'b0;
            else if (input_active && sym_end)
                energy_ended <= 1'b1;
            energy_settled <= energy_running && energy_ended && !in0_valid && !b_any &&
                              clear_flight == 6'd0 && square_flight == 7'd0 &&
                              coefficients_done && coefficient_flight == 6'd0 && !result_full;
            finish_high  <= finish_start;
            finish_clamp <= finish_high;
            if (finish_clamp)
                result_full <= 1'b1;
            else if (trailer_taken)
                result_full <= 1'b0;
            clear_flight <= {clear_flight[5:1], in0_clear};
            kill_after   <= {kill_after[1:0], in0_kill};
        end
    end

    // SQUARES OF H
    // Antenna a is squared as it arrives, antenna b waits in the FIFO for a
    // cycle without a pair. Both take the same two cycles to the multipliers.
    (* no_rw_check *)
    reg [31:0] b_memory [0:511];
    reg [8:0]  b_write_address, b_read_address;
    reg [9:0]  b_level;
    reg [31:0] b_read_data, b_hold;
    reg        a_valid_1, a_valid_2, b_valid_1, b_valid_2;
    reg [31:0] a_delay_1, a_delay_2;
    wire       b_write = in0_valid && !in0_kill;
    wire       b_take  = !in0_valid && b_any;

    always @(posedge clk_dp) begin
        if (rst) begin
            b_write_address <= 9'd0;
            b_read_address  <= 9'd0;
            b_level         <= 10'd0;
            b_any           <= 1'b0;
            a_valid_1       <= 1'b0;
            a_valid_2       <= 1'b0;
            b_valid_1       <= 1'b0;
            b_valid_2       <= 1'b0;
            square_flight   <= 7'd0;
        end else begin
            if (b_write)
                b_write_address <= b_write_address + 9'd1;
            if (in0_kill) begin
                b_read_address <= b_write_address;
                b_level        <= 10'd0;
                b_any          <= 1'b0;
            end else begin
                if (b_take)
                    b_read_address <= b_read_address + 9'd1;
                b_level <= b_level + {{9{b_take}}, b_write | b_take};
                b_any   <= b_write || (b_any && !(b_take && b_level == 10'd1));
            end
            a_valid_1     <= b_write;
            a_valid_2     <= a_valid_1;
            b_valid_1     <= b_take;
            b_valid_2     <= b_valid_1;
            square_flight <= {square_flight[6:1], b_write | b_take};
        end
    end

    always @(posedge clk_dp) begin
        if (b_write)
            b_memory[b_write_address] <= in0_b;
        b_read_data <= b_memory[b_read_address];
        b_hold      <= b_read_data;
        a_delay_1   <= in0_a;
        a_delay_2   <= a_delay_1;
    end

    // An idle cycle squares zero, so the sums need no valid.
    wire [31:0] square_operand = a_valid_2 ? a_delay_2 : b_valid_2 ? b_hold : 32'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] square_re, square_im;   // below 2^30
    /* verilator lint_on UNUSEDSIGNAL */

    mult18_reg #(.PIPELINE(1)) square_mult_re (
        .clk(clk_dp), .ce(1'b1),
        .a({{2{square_operand[31]}}, square_operand[31:16]}),
        .b({{2{square_operand[31]}}, square_operand[31:16]}),
        .p(square_re));
    mult18_reg #(.PIPELINE(1)) square_mult_im (
        .clk(clk_dp), .ce(1'b1),
        .a({{2{square_operand[15]}}, square_operand[15:0]}),
        .b({{2{square_operand[15]}}, square_operand[15:0]}),
        .p(square_im));

    // E_h accumulator
    // Each half takes its own cycle. The carry out of the low half and the
    // upper bits of the addend go to the high half a cycle later.
    reg [30:0] square_sum;              // below 2 x 32,767^2
    reg [23:0] total_low;
    reg        total_carry;
    reg [6:0]  total_addend;
    reg [21:0] total_high;
    // The carry enters below a constant one, so one adder takes it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] total_high_sum = {total_high, 1'b1} + {15'd0, total_addend, total_carry};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        square_sum <= square_re[30:0] + square_im[30:0];
        if (energy_clear) begin
            total_low    <= 24'd0;
            total_carry  <= 1'b0;
            total_addend <= 7'd0;
            total_high   <= 22'd0;
        end else begin
            {total_carry, total_low} <= {1'b0, total_low} + {1'b0, square_sum[23:0]};
            total_addend <= square_sum[30:24];
            total_high   <= total_high_sum[22:1];
        end
    end

    // SQUARES OF C
    // One multiplier visits the lanes in turn, two cycles each, so a
    // coefficient is taken at most 15 cycles after its lane flags it. The
    // lane keeps it in its register for at least 32 cycles. After an abort
    // the flags are dropped until the kill has reached the lanes.
    reg [LANES-1:0] coefficient_pending;
    reg [LANES-1:0] coefficient_visit;  // one-hot, the lane in turn
    reg             coefficient_half;   // second cycle of a visit
    reg             coefficient_take_1, coefficient_take_2;
    reg [35:0]      coefficient_hold;
    reg [COUNT_BITS+1:0] coefficient_count;
    reg [35:0]      coefficient_selected;
    wire            coefficient_take = !coefficient_half && !discard &&
                                       |(coefficient_pending & coefficient_visit);

    integer visit_index;
    always @* begin
        coefficient_selected = 36'd0;
        for (visit_index = 0; visit_index < LANES; visit_index = visit_index + 1)
            coefficient_selected = coefficient_selected |
                                   ({36{coefficient_visit[visit_index]}} & lane_coefficient[visit_index]);
    end

    always @(posedge clk_dp) begin
        if (rst) begin
            coefficient_pending <= {LANES{1'b0}};
            coefficient_visit   <= {{LANES-1{1'b0}}, 1'b1};
            coefficient_half    <= 1'b0;
            coefficient_take_1  <= 1'b0;
            coefficient_take_2  <= 1'b0;
            coefficient_flight  <= 6'd0;
            coefficients_done   <= 1'b0;
        end else begin
            if (discard)
                coefficient_pending <= {LANES{1'b0}};
            else
                coefficient_pending <= (coefficient_pending | lane_coefficient_valid) &
                                       ~({LANES{coefficient_take}} & coefficient_visit);
            coefficient_half <= ~coefficient_half;
            if (coefficient_half)
                coefficient_visit <= {coefficient_visit[LANES-2:0], coefficient_visit[LANES-1]};
            coefficient_take_1 <= coefficient_take;
            coefficient_take_2 <= coefficient_take_1;
            coefficient_flight <= {coefficient_flight[5:1], coefficient_take_1};
            coefficients_done  <= input_bypass || coefficient_count == {input_count, 2'b00};
        end
    end

    always @(posedge clk_dp) begin
        if (!coefficient_half)
            coefficient_hold <= coefficient_selected;
        if (sym_start)
            coefficient_count <= {COUNT_BITS+2{1'b0}};
        else if (coefficient_take_1)
            coefficient_count <= coefficient_count + 1'b1;
    end

    wire [17:0] coefficient_operand = coefficient_take_1 ? coefficient_hold[35:18] :
                                      coefficient_take_2 ? coefficient_hold[17:0] : 18'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] coefficient_square;     // below 2^34
    /* verilator lint_on UNUSEDSIGNAL */

    mult18_reg #(.PIPELINE(1)) square_mult_c (
        .clk(clk_dp), .ce(1'b1), .a(coefficient_operand), .b(coefficient_operand),
        .p(coefficient_square));

    // E_c accumulator
    reg [23:0] coefficient_low;
    reg        coefficient_carry;
    reg [9:0]  coefficient_addend;
    reg [22:0] coefficient_high;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] coefficient_high_sum = {coefficient_high, 1'b1} +
                                       {13'd0, coefficient_addend, coefficient_carry};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        if (energy_clear) begin
            coefficient_low    <= 24'd0;
            coefficient_carry  <= 1'b0;
            coefficient_addend <= 10'd0;
            coefficient_high   <= 23'd0;
        end else begin
            {coefficient_carry, coefficient_low} <= {1'b0, coefficient_low} +
                                                    {1'b0, coefficient_square[23:0]};
            coefficient_addend <= coefficient_square[33:24];
            coefficient_high   <= coefficient_high_sum[23:1];
        end
    end

    // RESIDUAL
    // E_h - 4 E_c is formed over 50 bits in two halves and clamped at zero.
    // A positive difference is at most E_h, so only its low 46 bits are kept.
    reg [24:0] residual_low;            // bit 24 is the borrow
    /* verilator lint_off UNUSEDSIGNAL */
    reg [26:0] residual_high;           // bit 26 is the sign, bit 0 takes the borrow
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_dp) begin
        if (finish_start)
            residual_low <= {1'b0, total_low} - {1'b0, coefficient_low[21:0], 2'b00};
        if (finish_high)
            residual_high <= {4'd0, total_high, 1'b0} -
                             {1'b0, coefficient_high, coefficient_low[23:22], residual_low[24]};
        if (finish_clamp) begin
            energy_total <= {2'b00, total_high, total_low};
            if (residual_high[26])
                energy_residual <= 48'd0;
            else
                energy_residual <= {2'b00, residual_high[22:1], residual_low[23:0]};
        end
    end

    // REORDER
    // Lane data is registered inside the lane, so every write to the FIFOs goes
    // through one request stage and tokens stay in order behind the samples.
    localparam [2:0] OUT_IDLE = 3'd0, OUT_HEAD0 = 3'd1, OUT_HEAD1 = 3'd2, OUT_TONES = 3'd3,
                     OUT_EMIT = 3'd4, OUT_CLOSE = 3'd5, OUT_SETTLE = 3'd6, OUT_TRAILER = 3'd7;

    reg [2:0]            out_state;
    reg [COUNT_BITS-1:0] out_count;
    reg                  request, request_sample;
    reg [2:0]            trailer_index;     // four trailer entries, then END
    reg [2:0]            request_lane;
    reg [35:0]           request_token;

    reg  [LANES-1:0] ready_seen;        // lane ready, one cycle late
    reg              ready_pick;        // ready_seen of the lane in turn, one more cycle late
    wire [2:0]  out_lane  = out_count[2:0];
    // The record being emitted is copied into registers every cycle. After the
    // reorder moves to the next record it waits one cycle for the copy.
    reg                  rec_valid, rec_abort, rec_ended;
    reg [COUNT_BITS-1:0] rec_count;
    reg [35:0]           head0, head1;

    always @(posedge clk_dp) begin
        if (rst) begin
            rec_valid <= 1'b0;
            rec_abort <= 1'b0;
            rec_ended <= 1'b0;
        end else begin
            rec_valid <= record_valid[reorder_tag];
            rec_abort <= record_aborted[reorder_tag];
            rec_ended <= record_ended[reorder_tag];
        end
    end

    always @(posedge clk_dp) begin
        rec_count <= record_count[reorder_tag];
        head0     <= {KIND_START, 2'b00, 4'h1, 3'b000, record_bypass[reorder_tag], 2'b00,
                      record_user[reorder_tag], record_symbol[reorder_tag]};
        head1     <= {KIND_START, 2'b00, record_h2[reorder_tag], 16'd0};
    end

    // The end test is registered. It compares the count of the next cycle with a
    // record copy that is one cycle old, so it pairs with the ended flag delayed
    // by one more cycle.
    reg                  all_sent, ended_seen;
    wire [COUNT_BITS-1:0] count_next = (out_state == OUT_IDLE) ? {COUNT_BITS{1'b0}} :
                                       (out_state == OUT_EMIT && !rec_abort && emit_last) ?
                                       out_count + 1'b1 : out_count;

    always @(posedge clk_dp) begin
        if (rst) begin
            all_sent   <= 1'b0;
            ended_seen <= 1'b0;
        end else begin
            all_sent   <= count_next == rec_count;
            ended_seen <= rec_ended;
        end
    end

    assign emit_clear = out_state == OUT_IDLE || out_state == OUT_TONES;
    assign emit_step  = out_state == OUT_EMIT && !rec_abort;

    assign reorder_finish = out_state == OUT_CLOSE ||
                            (out_state == OUT_IDLE && rec_valid && rec_abort);

    always @(posedge clk_dp) begin
        if (rst) begin
            out_state      <= OUT_IDLE;
            ready_seen     <= {LANES{1'b0}};
            ready_pick     <= 1'b0;
            out_count      <= {COUNT_BITS{1'b0}};
            reorder_tag    <= 1'b1;
            emit_index     <= 4'd0;
            emit_last      <= 1'b0;
            trailer_index  <= 3'd0;
            lane_pop       <= {LANES{1'b0}};
            request        <= 1'b0;
            request_sample <= 1'b0;
        end else begin
            request        <= 1'b0;
            request_sample <= 1'b0;
            lane_pop       <= {LANES{1'b0}};
            // A popped lane still shows ready for two cycles, but the reorder
            // does not come back to it for another seven tones. The pick
            // follows the lane count of the next cycle.
            ready_seen     <= lane_ready;
            ready_pick     <= ready_seen[count_next[2:0]];
            case (out_state)
                OUT_IDLE: begin
                    out_count  <= {COUNT_BITS{1'b0}};
                    emit_index <= 4'd0;
                    emit_last  <= 1'b0;
                    if (rec_valid) begin
                        if (rec_abort) begin
                            reorder_tag <= ~reorder_tag;
                            out_state   <= OUT_SETTLE;
                        end else begin
                            out_state <= OUT_HEAD0;
                        end
                    end
                end
                OUT_HEAD0: begin
                    if (rec_abort) begin
                        out_state <= OUT_CLOSE;
                    end else begin
                        request   <= 1'b1;
                        out_state <= OUT_HEAD1;
                    end
                end
                OUT_HEAD1: begin
                    request   <= 1'b1;
                    out_state <= OUT_TONES;
                end
                OUT_TONES: begin
                    emit_index    <= 4'd0;
                    emit_last     <= 1'b0;
                    trailer_index <= 3'd0;
                    if (rec_abort) begin
                        request   <= 1'b1;
                        out_state <= OUT_CLOSE;
                    end else if (ended_seen && all_sent) begin
                        if (result_full)
                            out_state <= OUT_TRAILER;
                    end else if (ready_pick) begin
                        out_state <= OUT_EMIT;
                    end
                end
                OUT_EMIT: begin
                    if (rec_abort) begin
                        out_state <= OUT_TONES;
                    end else begin
                        request        <= 1'b1;
                        request_sample <= 1'b1;
                        emit_index     <= emit_index + 4'd1;
                        emit_last      <= emit_index == 4'd14;
                        if (emit_last) begin
                            lane_pop[out_lane] <= 1'b1;
                            out_count          <= out_count + 1'b1;
                            out_state          <= OUT_TONES;
                        end
                    end
                end
                OUT_TRAILER: begin
                    request       <= 1'b1;
                    trailer_index <= trailer_index + 3'd1;
                    if (trailer_index[2])
                        out_state <= OUT_CLOSE;
                end
                OUT_CLOSE: begin
                    reorder_tag <= ~reorder_tag;
                    out_state   <= OUT_SETTLE;
                end
                default:
                    out_state <= OUT_IDLE;
            endcase
        end
    end

    // TRAILER
    // R0 to R7 as four sample entries, bits 31:16 first on the link
    assign trailer_taken = out_state == OUT_TRAILER && trailer_index[2];

    wire [47:0] trailer_figure = trailer_index[1] ? energy_residual : energy_total;
    wire [31:0] trailer_word   = trailer_index[0] ? {trailer_figure[15:0], 16'd0} : trailer_figure[47:16];

    always @(posedge clk_dp) begin
        if (rst)
            energy_valid <= 1'b0;
        else
            energy_valid <= out_state == OUT_TRAILER && trailer_index == 3'd0;
        if (out_state == OUT_TRAILER && trailer_index == 3'd0)
            energy_user <= head0[21:16];
    end

    // The token and the lane are read only with a request.
    always @(posedge clk_dp) begin
        request_lane <= out_lane;
        if (out_state == OUT_HEAD0)
            request_token <= head0;
        else if (out_state == OUT_HEAD1)
            request_token <= head1;
        else if (out_state == OUT_TRAILER && !trailer_index[2])
            request_token <= {KIND_SAMPLE, 2'b00, trailer_word};
        else if (rec_abort)
            request_token <= {KIND_ABORT, 34'd0};
        else
            request_token <= {KIND_END, 34'd0};
    end

    always @(posedge clk_dp) begin
        if (rst) begin
            txa_we <= 1'b0;
            txb_we <= 1'b0;
        end else begin
            txa_we <= request;
            txb_we <= request;
        end
    end

    always @(posedge clk_dp) begin
        txa_data <= request_sample ? {KIND_SAMPLE, 2'b00, lane_out_a[request_lane]} : request_token;
        txb_data <= request_sample ? {KIND_SAMPLE, 2'b00, lane_out_b[request_lane]} : request_token;
    end

    // READY
    always @(posedge clk_dp) begin
        if (rst)
            proj_ready <= 1'b0;
        else
            proj_ready <= !sym_start && !bcast_pending && seq_state != SEQ_BCAST &&
                          !record_valid[~input_tag] && !energy_running && !finish_high && !finish_clamp;
    end

endmodule

`default_nettype wire
