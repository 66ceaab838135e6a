// Transmit MAC that adds preamble, padding, FCS and the inter-frame gap.
`timescale 1ns / 1ps
`default_nettype none

module eth_mac_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [10:0] length,          // frame bytes without padding and FCS
    output reg  [10:0] fetch_index = 11'd0,
    input  wire [7:0]  fetch_data,      // byte at fetch_index, three cycles later
    output reg         done = 1'b0,

    output reg  [7:0]  tx_data = 8'd0,
    output reg         tx_en = 1'b0,
    output wire        tx_er
);

    localparam [2:0] S_IDLE     = 3'd0,
                     S_PREAMBLE = 3'd1,
                     S_DATA     = 3'd2,
                     S_FCS      = 3'd3,
                     S_GAP      = 3'd4;

    localparam [10:0] MIN_FRAME = 11'd60;
    localparam [3:0]  GAP_BYTES = 4'd12;

    assign tx_er = 1'b0;

    reg  [2:0]  state = S_IDLE;
    reg  [10:0] count = 11'd0;
    reg  [10:0] padded = 11'd0;
    reg  [10:0] data_left = 11'd0;    // source bytes after this one
    reg  [10:0] pad_left = 11'd0;     // frame bytes after this one
    reg         has_data = 1'b0;
    reg         last_byte = 1'b0;
    reg  [31:0] crc = 32'hFFFFFFFF;
    wire [7:0]  data_byte = has_data ? fetch_data : 8'h00;
    wire [31:0] crc_next;

    eth_crc32 crc_step (.crc(crc), .data(data_byte), .next(crc_next));

    always @(posedge clk) begin
        done <= 1'b0;

        if (rst) begin
            state       <= S_IDLE;
            tx_en       <= 1'b0;
            fetch_index <= 11'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    tx_en       <= 1'b0;
                    count       <= 11'd0;
                    fetch_index <= 11'd0;
                    crc         <= 32'hFFFFFFFF;
                    padded      <= (length < MIN_FRAME) ? MIN_FRAME : length;
                    if (start)
                        state <= S_PREAMBLE;
                end

                S_PREAMBLE: begin
                    padded  <= (length < MIN_FRAME) ? MIN_FRAME : length;
                    tx_en   <= 1'b1;
                    tx_data <= (count == 11'd7) ? 8'hD5 : 8'h55;
                    count   <= count + 11'd1;
                    // Fetch runs three bytes ahead of the output
                    if (count >= 11'd5)
                        fetch_index <= fetch_index + 11'd1;
                    if (count == 11'd7) begin
                        count     <= 11'd0;
                        data_left <= length - 11'd1;
                        pad_left  <= padded - 11'd1;
                        has_data  <= 1'b1;
                        last_byte <= 1'b0;
                        state     <= S_DATA;
                    end
                end

                // Byte counts run down one cycle ahead of their flags, so no
                // compare sits in front of the CRC.
                S_DATA: begin
                    tx_data     <= data_byte;
                    crc         <= crc_next;
                    fetch_index <= fetch_index + 11'd1;
                    has_data    <= has_data & (data_left != 11'd0);
                    data_left   <= data_left - {10'd0, data_left != 11'd0};
                    last_byte   <= (pad_left == 11'd1);
                    pad_left    <= pad_left - 11'd1;
                    if (last_byte)
                        state <= S_FCS;
                end

                S_FCS: begin
                    case (count[1:0])
                        2'd0:    tx_data <= ~crc[7:0];
                        2'd1:    tx_data <= ~crc[15:8];
                        2'd2:    tx_data <= ~crc[23:16];
                        default: tx_data <= ~crc[31:24];
                    endcase
                    count <= count + 11'd1;
                    if (count[1:0] == 2'd3) begin
                        count <= 11'd0;
                        state <= S_GAP;
                    end
                end

                default: begin
                    tx_en   <= 1'b0;
                    tx_data <= 8'd0;
                    count   <= count + 11'd1;
                    if (count[3:0] == GAP_BYTES - 4'd1) begin
                        done  <= 1'b1;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
