// Times the trailer of each symbol through one transmit sample FIFO and keeps its low-water mark.
`timescale 1ns / 1ps
`default_nettype none

module tb_trailer_probe #(
    parameter NAME  = "a",
    parameter TONES = 64
) (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_hold,
    input  wire        wr_en,
    input  wire [35:0] wr_data,

    input  wire        rd_clk,
    input  wire        rd_rst,
    input  wire        rd_hold,
    input  wire        pop,
    input  wire        empty,
    input  wire [35:0] data,
    input  wire [10:0] level,
    input  wire        in_symbol      // the transmitter is in a symbol frame and not padding
);

    localparam [1:0] KIND_SAMPLE = 2'd0, KIND_START = 2'd1, KIND_END = 2'd2;
    localparam SAMPLES = TONES * 16;

    // The first sample entry after the last tone's is R0 and R1. Entries are
    // counted from the first of the two START entries, which carries H1, the
    // symbol number.

    // WRITE SIDE
    integer written_closes = 0;
    integer written_count = -1;
    reg     written_start = 1'b0;
    reg [15:0] written_symbol = 16'd0;

    always @(posedge wr_clk) begin
        if (wr_rst || wr_hold) begin
            written_closes = 0;
            written_count = -1;
            written_start = 1'b0;
        end else if (wr_en) begin
            if (wr_data[35:34] == KIND_START) begin
                if (!written_start)
                    written_symbol = wr_data[15:0];
                written_count = 0;
            end else if (wr_data[35:34] == KIND_SAMPLE) begin
                if (written_count == SAMPLES && tb_top.report != 0)
                    $fwrite(tb_top.report, "trailer %0s %0d write %0.3f\n", NAME, written_symbol,
                            $realtime);
                if (written_count >= 0)
                    written_count = written_count + 1;
            end else begin
                written_count = -1;
                written_closes = written_closes + 1;
            end
            written_start = wr_data[35:34] == KIND_START;
        end
    end

    // READ SIDE
    integer read_closes = 0;
    integer read_count = -1;
    reg     read_start = 1'b0;
    reg [15:0] read_symbol = 16'd0;
    integer low_water = -1;
    realtime low_at = 0.0;
    integer frame_low = -1;
    realtime frame_low_at = 0.0;

    always @(posedge rd_clk) begin
        if (rd_rst || rd_hold) begin
            read_closes = 0;
            read_count = -1;
            read_start = 1'b0;
            frame_low = -1;
        end else begin
            // Only while the projection still owes entries of the frame
            // under way, because after its close the FIFO drains by design.
            // A frame counts only when it ends with END, because a dropped
            // symbol stops its entries before the ABORT arrives.
            if (in_symbol && read_count >= 0 && written_closes <= read_closes
                    && (frame_low < 0 || level < frame_low)) begin
                frame_low = level;
                frame_low_at = $realtime;
            end

            if (pop && !empty) begin
                if (data[35:34] == KIND_START) begin
                    if (!read_start)
                        read_symbol = data[15:0];
                    read_count = 0;
                end else if (data[35:34] == KIND_SAMPLE) begin
                    if (read_count == SAMPLES && tb_top.report != 0)
                        $fwrite(tb_top.report, "trailer %0s %0d read %0.3f\n", NAME, read_symbol,
                                $realtime);
                    if (read_count >= 0)
                        read_count = read_count + 1;
                end else begin
                    if (data[35:34] == KIND_END && frame_low >= 0
                            && (low_water < 0 || frame_low < low_water)) begin
                        low_water = frame_low;
                        low_at = frame_low_at;
                    end
                    frame_low = -1;
                    read_count = -1;
                    read_closes = read_closes + 1;
                end
                read_start = data[35:34] == KIND_START;
            end
        end
    end

    task automatic note;
        begin
            if (tb_top.report != 0 && low_water >= 0)
                $fwrite(tb_top.report, "lowwater %0s %0d %0.3f\n", NAME, low_water, low_at);
        end
    endtask

endmodule

`default_nettype wire
