// Deserializer of one outgoing link at the pins, writing every word with its time.
`timescale 1ps / 1ps
`default_nettype none

module tb_link_monitor #(
    parameter NAME = "a"
) (
    input  wire       link_clk,
    input  wire [3:0] link_data,
    output reg [15:0] word = 16'd0,
    output integer    words = 0,
    output integer    basis_starts = 0  // SOF followed by a basis H0
);

    reg  [8*256-1:0] file_name;
    integer          capture = 0;

    initial begin
        if (NAME == "a") begin
            if ($value$plusargs("link_a_out=%s", file_name)) capture = $fopen(file_name, "w");
        end else if (NAME == "b") begin
            if ($value$plusargs("link_b_out=%s", file_name)) capture = $fopen(file_name, "w");
        end
    end

    // SAMPLING
    // The transmitter launches data on the forwarded clock edges, so every
    // bit is taken 1 ns after its edge, near the middle of the 2.08 ns bit.
    reg  [31:0] history [0:3];
    reg  [1:0]  bit_phase = 2'd0;
    reg  [1:0]  word_phase = 2'd0;
    reg         aligned = 1'b0;
    integer     pair;
    integer     realigns = 0;
    reg         idle_seen;
    reg         after_sof = 1'b0;

    initial begin
        for (pair = 0; pair < 4; pair = pair + 1)
            history[pair] = 32'd0;
    end

    always @(link_clk) begin
        if (link_clk === 1'b1 || link_clk === 1'b0) begin
            #1000;
            for (pair = 0; pair < 4; pair = pair + 1)
                history[pair] = {history[pair][30:0], link_data[pair]};
            bit_phase = bit_phase + 2'd1;

            // ALIGNMENT
            // Two training groups in a row on every pair fix the word phase.
            // Inside a frame a group is always followed by samples or ABT.
            idle_seen = 1'b1;
            for (pair = 0; pair < 4; pair = pair + 1)
                if (history[pair] !== 32'hF94C_F94C)
                    idle_seen = 1'b0;
            if (idle_seen && (!aligned || word_phase != bit_phase)) begin
                if (aligned) begin
                    realigns = realigns + 1;
                    if (capture != 0)
                        $fwrite(capture, "realign %0d\n", $time);
                end
                aligned = 1'b1;
                word_phase = bit_phase;
                if (capture != 0) begin
                    $fwrite(capture, "ffff %0d\n9999 %0d\n4444 %0d\n", $time, $time, $time);
                end
            end

            // WORDS
            if (aligned && bit_phase == word_phase) begin
                for (pair = 0; pair < 4; pair = pair + 1)
                    word[4 * pair +: 4] = history[pair][3:0];
                words = words + 1;
                if (after_sof && word[15:12] == 4'd2)
                    basis_starts = basis_starts + 1;
                after_sof = word == 16'h5A0F;
                if (capture != 0)
                    $fwrite(capture, "%04h %0d\n", word, $time);
            end
        end
    end

endmodule

`default_nettype wire
