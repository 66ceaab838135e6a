// Byte source for the ARP reply and the host response frame.
`timescale 1ns / 1ps
`default_nettype none

module eth_tx_frame (
    input  wire        clk,

    input  wire        arp,
    input  wire [47:0] src_mac,
    input  wire [31:0] src_ip,
    input  wire [47:0] dst_mac,
    input  wire [31:0] dst_ip,
    input  wire [15:0] dst_port,
    input  wire [15:0] resp_seq,
    input  wire [7:0]  resp_opcode,
    input  wire [7:0]  resp_count,
    input  wire [1:0]  resp_status,
    input  wire [23:0] resp_address,
    input  wire [7:0]  resp_words,

    output reg  [10:0] length = 11'd60,
    input  wire [10:0] fetch_index,
    output reg  [7:0]  fetch_data = 8'd0,

    output wire [6:0]  resp_index,
    input  wire [31:0] resp_data
);

    localparam [15:0] HOST_PORT = 16'h5753;
    localparam [15:0] MAGIC     = 16'h5753;

    // LENGTHS AND IP CHECKSUM
    // Inputs hold still for the whole frame, and the header checksum is
    // needed about 30 cycles after start. One adder therefore walks the
    // header words in an endless round of eight cycles, and the checksum
    // has settled at most 18 cycles after the response fields change.
    reg [15:0] ip_length = 16'd0;
    reg [15:0] udp_length = 16'd0;
    reg [2:0]  step = 3'd0;
    reg [15:0] term = 16'd0;
    reg [16:0] sum = 17'd0;
    reg [15:0] ip_checksum = 16'd0;

    always @(posedge clk) begin
        ip_length   <= {6'd0, resp_words, 2'd0} + 16'd40;
        udp_length  <= {6'd0, resp_words, 2'd0} + 16'd20;
        length      <= arp ? 11'd42 : {1'b0, resp_words, 2'd0} + 11'd54;

        // 0x4500 + 0x4000 (DF) + 0x4011 (TTL 64, UDP) = 0xC511
        step <= step + 3'd1;
        case (step)
            3'd0:    term <= ip_length;
            3'd1:    term <= 16'hC511;
            3'd2:    term <= src_ip[31:16];
            3'd3:    term <= src_ip[15:0];
            3'd4:    term <= dst_ip[31:16];
            3'd5:    term <= dst_ip[15:0];
            default: term <= 16'd0;
        endcase

        // The carry is folded back one step later, and term 0 enters in
        // step 1, after the finished sum has been taken.
        if (step == 3'd1) begin
            sum         <= {1'b0, term};
            ip_checksum <= ~(sum[15:0] + {15'd0, sum[16]});
        end else begin
            sum <= {1'b0, sum[15:0]} + {1'b0, term} + {16'd0, sum[16]};
        end
    end

    // HEADER BYTES
    wire [7:0] udp_byte [0:63];
    wire [7:0] arp_byte [0:63];

    genvar position;
    generate
        for (position = 54; position < 64; position = position + 1) begin : udp_tail
            assign udp_byte[position] = 8'h00;
        end
        for (position = 42; position < 64; position = position + 1) begin : arp_tail
            assign arp_byte[position] = 8'h00;
        end
    endgenerate

    // Ethernet, IPv4, UDP and request headers
    assign udp_byte[0]  = dst_mac[47:40];
    assign udp_byte[1]  = dst_mac[39:32];
    assign udp_byte[2]  = dst_mac[31:24];
    assign udp_byte[3]  = dst_mac[23:16];
    assign udp_byte[4]  = dst_mac[15:8];
    assign udp_byte[5]  = dst_mac[7:0];
    assign udp_byte[6]  = src_mac[47:40];
    assign udp_byte[7]  = src_mac[39:32];
    assign udp_byte[8]  = src_mac[31:24];
    assign udp_byte[9]  = src_mac[23:16];
    assign udp_byte[10] = src_mac[15:8];
    assign udp_byte[11] = src_mac[7:0];
    assign udp_byte[12] = 8'h08;
    assign udp_byte[13] = 8'h00;
    assign udp_byte[14] = 8'h45;
    assign udp_byte[15] = 8'h00;
    assign udp_byte[16] = ip_length[15:8];
    assign udp_byte[17] = ip_length[7:0];
    assign udp_byte[18] = 8'h00;
    assign udp_byte[19] = 8'h00;
    assign udp_byte[20] = 8'h40;
    assign udp_byte[21] = 8'h00;
    assign udp_byte[22] = 8'h40;
    assign udp_byte[23] = 8'h11;
    assign udp_byte[24] = ip_checksum[15:8];
    assign udp_byte[25] = ip_checksum[7:0];
    assign udp_byte[26] = src_ip[31:24];
    assign udp_byte[27] = src_ip[23:16];
    assign udp_byte[28] = src_ip[15:8];
    assign udp_byte[29] = src_ip[7:0];
    assign udp_byte[30] = dst_ip[31:24];
    assign udp_byte[31] = dst_ip[23:16];
    assign udp_byte[32] = dst_ip[15:8];
    assign udp_byte[33] = dst_ip[7:0];
    assign udp_byte[34] = HOST_PORT[15:8];
    assign udp_byte[35] = HOST_PORT[7:0];
    assign udp_byte[36] = dst_port[15:8];
    assign udp_byte[37] = dst_port[7:0];
    assign udp_byte[38] = udp_length[15:8];
    assign udp_byte[39] = udp_length[7:0];
    assign udp_byte[40] = 8'h00;
    assign udp_byte[41] = 8'h00;
    assign udp_byte[42] = MAGIC[15:8];
    assign udp_byte[43] = MAGIC[7:0];
    assign udp_byte[44] = resp_seq[15:8];
    assign udp_byte[45] = resp_seq[7:0];
    assign udp_byte[46] = resp_opcode | 8'h80;
    assign udp_byte[47] = resp_count;
    assign udp_byte[48] = {6'd0, resp_status};
    assign udp_byte[49] = 8'h00;
    assign udp_byte[50] = 8'h00;
    assign udp_byte[51] = resp_address[23:16];
    assign udp_byte[52] = resp_address[15:8];
    assign udp_byte[53] = resp_address[7:0];

    // ARP reply
    assign arp_byte[0]  = dst_mac[47:40];
    assign arp_byte[1]  = dst_mac[39:32];
    assign arp_byte[2]  = dst_mac[31:24];
    assign arp_byte[3]  = dst_mac[23:16];
    assign arp_byte[4]  = dst_mac[15:8];
    assign arp_byte[5]  = dst_mac[7:0];
    assign arp_byte[6]  = src_mac[47:40];
    assign arp_byte[7]  = src_mac[39:32];
    assign arp_byte[8]  = src_mac[31:24];
    assign arp_byte[9]  = src_mac[23:16];
    assign arp_byte[10] = src_mac[15:8];
    assign arp_byte[11] = src_mac[7:0];
    assign arp_byte[12] = 8'h08;
    assign arp_byte[13] = 8'h06;
    assign arp_byte[14] = 8'h00;
    assign arp_byte[15] = 8'h01;
    assign arp_byte[16] = 8'h08;
    assign arp_byte[17] = 8'h00;
    assign arp_byte[18] = 8'h06;
    assign arp_byte[19] = 8'h04;
    assign arp_byte[20] = 8'h00;
    assign arp_byte[21] = 8'h02;
    assign arp_byte[22] = src_mac[47:40];
    assign arp_byte[23] = src_mac[39:32];
    assign arp_byte[24] = src_mac[31:24];
    assign arp_byte[25] = src_mac[23:16];
    assign arp_byte[26] = src_mac[15:8];
    assign arp_byte[27] = src_mac[7:0];
    assign arp_byte[28] = src_ip[31:24];
    assign arp_byte[29] = src_ip[23:16];
    assign arp_byte[30] = src_ip[15:8];
    assign arp_byte[31] = src_ip[7:0];
    assign arp_byte[32] = dst_mac[47:40];
    assign arp_byte[33] = dst_mac[39:32];
    assign arp_byte[34] = dst_mac[31:24];
    assign arp_byte[35] = dst_mac[23:16];
    assign arp_byte[36] = dst_mac[15:8];
    assign arp_byte[37] = dst_mac[7:0];
    assign arp_byte[38] = dst_ip[31:24];
    assign arp_byte[39] = dst_ip[23:16];
    assign arp_byte[40] = dst_ip[15:8];
    assign arp_byte[41] = dst_ip[7:0];

    // FETCH PIPELINE
    // Stage one picks a byte in each group of eight and starts the memory
    // read, stage two picks the group and registers the memory word, stage
    // three selects the output. The memory word is registered before any
    // logic because block RAM has a slow clock-to-out without its output
    // register. Read data starts at byte 54, so the memory is addressed by
    // index - 54.
    wire [8:0]  data_offset = fetch_index[8:0] - 9'd54;
    reg  [7:0]  group_byte [0:7];
    reg  [2:0]  group_q = 3'd0;
    reg         in_header = 1'b0;
    reg  [7:0]  header_byte = 8'h00;
    reg         data_q = 1'b0, data_qq = 1'b0;
    reg  [1:0]  lane_q = 2'd0, lane_qq = 2'd0;
    reg  [31:0] word_q = 32'd0;

    integer group;

    assign resp_index = data_offset[8:2];

    always @(posedge clk) begin
        for (group = 0; group < 8; group = group + 1)
            group_byte[group] <= arp ? arp_byte[{group[2:0], fetch_index[2:0]}]
                                     : udp_byte[{group[2:0], fetch_index[2:0]}];
        group_q  <= fetch_index[5:3];
        in_header <= (fetch_index[10:6] == 5'd0);
        data_q   <= ~arp & (fetch_index >= 11'd54);
        lane_q   <= data_offset[1:0];

        if (!in_header)
            header_byte <= 8'h00;
        else
            header_byte <= group_byte[group_q];
        data_qq <= data_q;
        lane_qq <= lane_q;
        word_q  <= resp_data;

        if (data_qq) begin
            case (lane_qq)
                2'd0:    fetch_data <= word_q[31:24];
                2'd1:    fetch_data <= word_q[23:16];
                2'd2:    fetch_data <= word_q[15:8];
                default: fetch_data <= word_q[7:0];
            endcase
        end else begin
            fetch_data <= header_byte;
        end
    end

endmodule

`default_nettype wire
