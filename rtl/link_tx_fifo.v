// Link transmitter with its sample FIFO and basis queue, written in clk_dp.
`timescale 1ns / 1ps
`default_nettype none

module link_tx_fifo #(
    parameter BLOCKS           = 48,
    parameter TX_START_ENTRIES = 128
) (
    input  wire        clk_dp,
    input  wire        rst_dp,
    input  wire        sample_wr_en,
    input  wire [35:0] sample_wr_data,
    output wire        sample_wr_full,      // this link refuses the word of the next cycle
    output wire [10:0] sample_wr_level,
    output wire        sample_wr_hold,
    input  wire        sample_drop,         // either link refuses the word of the next cycle
    input  wire        sample_clear,        // either link's crossing holds for a unit reset
    output reg         sample_cut = 1'b0,   // a symbol was cut, one pulse per symbol
    input  wire        basis_wr_en,
    input  wire [35:0] basis_wr_data,
    output wire        basis_wr_full,
    output wire [9:0]  basis_wr_level,
    output wire        basis_wr_hold,

    input  wire        clk_tx,
    input  wire        rst_tx,
    output wire [15:0] tx_nibbles,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_ready,
    output wire [31:0] bus_rdata,
    output wire [1:0]  bus_status
);

    wire [35:0] sample_data, basis_data, sample_head, basis_head;
    wire        sample_empty, sample_hold, sample_pop, sample_head_empty, sample_head_hold, sample_take;
    wire        basis_empty, basis_hold, basis_pop, basis_head_empty, basis_head_hold, basis_take;
    wire [10:0] sample_level, sample_head_level;
    wire [9:0]  basis_level, basis_head_level;
    wire        close_abort, close_empty, close_hold, close_pop;
    wire        sample_fifo_hold, close_wr_hold, basis_full;
    /* verilator lint_off UNUSEDSIGNAL */ // the crowding limit needs only the top bits
    wire [4:0]  close_level;
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [1:0] KIND_START = 2'd1;
    localparam [35:0] ABORT_ENTRY = {2'd3, 34'd0};

    // CLOSE QUEUE
    // Every END or ABORT written to the sample FIFO is copied here four
    // clk_dp cycles later, so that by the time the transmitter sees the copy
    // the entry itself has crossed. Words stop once eight copies wait, judged
    // on a level two cycles old, which leaves room for the delay line.
    reg  [3:0] close_delay = 4'd0;
    reg  [3:0] close_kind = 4'd0;
    reg        sample_crowded = 1'b0;   // 1,020 entries or eight closes waited a cycle ago
    wire       sample_push;
    wire [35:0] sample_entry;
    reg        push_held = 1'b0;        // sample_push a cycle later, into the FIFO
    reg [35:0] entry_held;

    always @(posedge clk_dp) begin
        if (rst_dp) begin
            close_delay    <= 4'd0;
            close_kind     <= 4'd0;
            sample_crowded <= 1'b0;
        end else begin
            close_delay    <= {close_delay[2:0], push_held & entry_held[35]};
            close_kind     <= {close_kind[2:0], entry_held[34]};
            sample_crowded <= (sample_wr_level >= 11'd1020) | close_level[4] | close_level[3];
        end
    end

    // SHARED REFUSAL
    // Each link registers the OR of both links' flags, so the other link's
    // flags cross the die into these two flops and no further. The cut
    // therefore reads the crowded flag and the holds a cycle after they rose.
    // Synthesis must keep the copy of each link, because the two links'
    // flops have the same inputs and one merged pair would feed both links.
    reg refused = 1'b0;                 // either link refuses this cycle's word
    reg cleared = 1'b0;                 // either crossing held a cycle ago

    (* keep *)
    always @(posedge clk_dp) begin
        refused <= sample_drop;
        cleared <= sample_clear;
    end

    // WRITE REGISTER
    // The cut logic ends here rather than at the RAM address and enable.
    always @(posedge clk_dp) begin
        if (rst_dp)
            push_held <= 1'b0;
        else
            push_held <= sample_push;
        entry_held <= sample_entry;
    end

    // SYMBOL CUT
    // Both links see the same refusal and clear, so both discard the same
    // words and keep the same state. The level behind a refusal is two cycles
    // old, and a word shows in the level two cycles after it is taken, so a
    // word taken below 1,020 entries leaves 1,023 at most. The last entry
    // stays free for the abort close, which takes the place of the refused
    // word.
    wire hold_any = sample_fifo_hold | close_wr_hold;
    reg  symbol_open = 1'b0;            // the symbol's START is in the FIFO
    reg  cutting = 1'b0;                // discard up to the cut symbol's own close

    wire offered     = sample_wr_en & ~cutting;
    wire word_close  = sample_wr_data[35];
    wire word_start  = sample_wr_data[35:34] == KIND_START;
    wire cut         = ~cutting & ((sample_wr_en & refused) | (symbol_open & cleared));
    wire accepted    = offered & ~refused;

    assign sample_wr_full = sample_crowded | hold_any;
    assign sample_wr_hold = hold_any;
    assign sample_push    = accepted | (cut & symbol_open & ~hold_any);
    assign sample_entry   = refused ? ABORT_ENTRY : sample_wr_data;

    always @(posedge clk_dp) begin
        if (rst_dp) begin
            symbol_open <= 1'b0;
            cutting     <= 1'b0;
            sample_cut  <= 1'b0;
        end else begin
            sample_cut <= cut;

            if (cut)
                symbol_open <= 1'b0;
            else if (accepted & word_start)
                symbol_open <= 1'b1;
            else if (accepted & word_close)
                symbol_open <= 1'b0;

            if (cutting)
                cutting <= ~(sample_wr_en & word_close);
            else
                cutting <= cut & ~(sample_wr_en & word_close);
        end
    end

    // BASIS WRITE SIDE
    // A basis frame that loses a word to a held queue, or whose START a unit
    // reset clears, loses the rest of its words too, so no frame without its
    // START crosses after the hold. The scheduler queues a frame only with
    // room for it, so only a hold refuses a basis word.
    reg  basis_open = 1'b0;
    reg  basis_cutting = 1'b0;

    wire basis_close    = basis_wr_data[35];
    wire basis_cut      = ~basis_cutting
                        & ((basis_wr_en & basis_full) | (basis_open & basis_wr_hold));
    wire basis_accepted = basis_wr_en & ~basis_cutting & ~basis_full;

    always @(posedge clk_dp) begin
        if (rst_dp) begin
            basis_open    <= 1'b0;
            basis_cutting <= 1'b0;
        end else begin
            if (basis_cut)
                basis_open <= 1'b0;
            else if (basis_accepted & (basis_wr_data[35:34] == KIND_START))
                basis_open <= 1'b1;
            else if (basis_accepted & basis_close)
                basis_open <= 1'b0;

            if (basis_cutting)
                basis_cutting <= ~(basis_wr_en & basis_close);
            else
                basis_cutting <= basis_cut & ~(basis_wr_en & basis_close);
        end
    end

    assign basis_wr_full = basis_full;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(1), .ADDR(4)) closes (
        .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(close_delay[3]), .wr_data(close_kind[3]),
        .wr_full(), .wr_level(close_level), .wr_hold(close_wr_hold),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(close_pop), .rd_data(close_abort),
        .rd_empty(close_empty), .rd_level(), .rd_hold(close_hold));

    cdc_fifo #(.WIDTH(36), .ADDR(10)) samples (
        .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(push_held), .wr_data(entry_held),
        .wr_full(), .wr_level(sample_wr_level), .wr_hold(sample_fifo_hold),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(sample_take), .rd_data(sample_head),
        .rd_empty(sample_head_empty), .rd_level(sample_head_level), .rd_hold(sample_head_hold));

    cdc_fifo #(.WIDTH(36), .ADDR(9)) bases (
        .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(basis_accepted), .wr_data(basis_wr_data),
        .wr_full(basis_full), .wr_level(basis_wr_level), .wr_hold(basis_wr_hold),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(basis_take), .rd_data(basis_head),
        .rd_empty(basis_head_empty), .rd_level(basis_head_level), .rd_hold(basis_head_hold));
    /* verilator lint_on PINCONNECTEMPTY */

    link_fetch #(.WIDTH(36), .ADDR(10)) sample_fetch (
        .clk(clk_tx), .rst(rst_tx),
        .fifo_data(sample_head), .fifo_empty(sample_head_empty), .fifo_level(sample_head_level),
        .fifo_hold(sample_head_hold), .fifo_pop(sample_take),
        .data(sample_data), .empty(sample_empty), .level(sample_level), .hold(sample_hold),
        .pop(sample_pop));

    link_fetch #(.WIDTH(36), .ADDR(9)) basis_fetch (
        .clk(clk_tx), .rst(rst_tx),
        .fifo_data(basis_head), .fifo_empty(basis_head_empty), .fifo_level(basis_head_level),
        .fifo_hold(basis_head_hold), .fifo_pop(basis_take),
        .data(basis_data), .empty(basis_empty), .level(basis_level), .hold(basis_hold),
        .pop(basis_pop));

    link_tx #(.BLOCKS(BLOCKS), .TX_START_ENTRIES(TX_START_ENTRIES),
              .SAMPLE_ADDR(10), .BASIS_ADDR(9)) transmitter (
        .clk_tx(clk_tx), .rst_tx(rst_tx),
        .sample_data(sample_data), .sample_empty(sample_empty), .sample_level(sample_level),
        .sample_hold(sample_hold), .sample_pop(sample_pop),
        .close_abort(close_abort), .close_empty(close_empty), .close_hold(close_hold),
        .close_pop(close_pop),
        .basis_data(basis_data), .basis_empty(basis_empty), .basis_level(basis_level),
        .basis_hold(basis_hold), .basis_pop(basis_pop),
        .tx_nibbles(tx_nibbles),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ready(bus_ready), .bus_rdata(bus_rdata),
        .bus_status(bus_status));

endmodule

`default_nettype wire
