// Checks the trailer position in every symbol frame of one transmit FIFO.
`timescale 1ns / 1ps
`default_nettype none

module trailer_watch #(
    parameter NAME = "link"
) (
    input  wire        clk,
    input  wire        we,
    input  wire [35:0] data,
    output reg  [31:0] errors,
    output reg  [31:0] frames,          // frames closed with END
    output reg  [31:0] gap_max          // cycles from the last sample entry to the first trailer entry
);

    localparam [1:0] KIND_SAMPLE = 2'd0, KIND_START = 2'd1, KIND_END = 2'd2, KIND_ABORT = 2'd3;

    integer    heads, samples, expected, number, last_sample_cycle, cycle;
    integer    pair_gap_max;            // cycles from the last pair to the first trailer entry
    reg [31:0] recent [0:3];            // the last four sample words

    initial begin
        errors  = 0;
        frames  = 0;
        gap_max = 0;
        pair_gap_max = 0;
        heads   = 0;
        samples = 0;
        cycle   = 0;
    end

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR %0s trailer: symbol %0d %0s, %0d samples against %0d tones",
                         NAME, number, what, samples, expected / 16);
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (we) begin
            case (data[35:34])
                KIND_START: begin
                    if (heads != 1) begin
                        heads   = 0;
                        number  = data[15:0];
                        samples = 0;
                    end
                    heads = heads + 1;
                end
                KIND_SAMPLE: begin
                    // The tone count is final once the symbol has ended, and
                    // a trailer entry can only come after that.
                    expected  = 16 * tb_proj.symbol_tones[number];
                    samples   = samples + 1;
                    recent[0] = recent[1];
                    recent[1] = recent[2];
                    recent[2] = recent[3];
                    recent[3] = data[31:0];
                    if (samples == expected)
                        last_sample_cycle = cycle;
                    if (samples == expected + 1) begin
                        if (!tb_proj.symbol_ended[number])
                            fail("has a sample after its last tone but did not end");
                        if (cycle - last_sample_cycle > gap_max)
                            gap_max = cycle - last_sample_cycle;
                        if (cycle - tb_proj.symbol_last_pair[number] > pair_gap_max)
                            pair_gap_max = cycle - tb_proj.symbol_last_pair[number];
                        if (NAME == "txa")
                            $display("symbol %0d: first trailer entry %0d cycles after the last sample entry, %0d after the last pair",
                                     number, cycle - last_sample_cycle, cycle - tb_proj.symbol_last_pair[number]);
                    end
                    if (samples > expected + 4)
                        fail("has more than four trailer entries");
                end
                KIND_END: begin
                    heads    = 0;
                    expected = 16 * tb_proj.symbol_tones[number];
                    if (!tb_proj.symbol_ended[number])
                        fail("ends with END but was aborted");
                    else if (samples != expected + 4)
                        fail("ends without exactly four trailer entries after its last tone");
                    else if (recent[0] !== tb_proj.trailer_word[0] || recent[1] !== tb_proj.trailer_word[1] ||
                             recent[2] !== tb_proj.trailer_word[2] || recent[3] !== tb_proj.trailer_word[3])
                        fail("has trailer words that differ from the energy ports");
                    frames = frames + 1;
                end
                default: begin
                    heads    = 0;
                    expected = 16 * tb_proj.symbol_tones[number];
                    if (tb_proj.symbol_ended[number])
                        fail("ends with ABORT but ended");
                    else if (samples > expected)
                        fail("was aborted but carries trailer entries");
                end
            endcase
        end
    end

endmodule

`default_nettype wire
