// Frame parser that picks ARP requests and host datagrams out of the receive FIFO.
`timescale 1ns / 1ps
`default_nettype none

module eth_rx_parse (
    input  wire        clk,
    input  wire        rst,

    input  wire [33:0] fifo_data,
    input  wire        fifo_empty,
    input  wire        fifo_hold,
    output wire        fifo_read,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    output reg         arp_start = 1'b0,
    output reg         udp_start = 1'b0,
    input  wire        engine_done,
    output reg  [47:0] peer_mac = 48'd0,
    output reg  [31:0] peer_ip = 32'd0,
    output reg  [15:0] peer_port = 16'd0,
    output reg         req_magic_ok = 1'b0,
    output reg  [15:0] req_seq = 16'd0,
    output reg  [7:0]  req_opcode = 8'd0,
    output reg  [7:0]  req_count = 8'd0,
    output reg  [23:0] req_address = 24'd0,
    output reg  [15:0] req_length = 16'd0,   // UDP payload bytes

    output reg         buf_write = 1'b0,
    output reg  [6:0]  buf_index = 7'd0,
    output wire [31:0] buf_data,

    output reg         count_good = 1'b0,
    output reg  [8:0]  count_drop = 9'd0,
    output reg         count_checksum = 1'b0
);

    localparam [15:0] HOST_PORT = 16'h5753;

    localparam [1:0] S_RUN    = 2'd0,
                     S_DECIDE = 2'd1,
                     S_ENGINE = 2'd2;

    // UNPACK
    // The FIFO head comes from block RAM with a slow clock-to-out, so it is
    // registered in word before any decision is taken on it. The byte offset
    // is decoded here, one stage ahead of the checks.
    reg  [1:0]  state = S_RUN;
    reg  [33:0] word = 34'd0;
    reg         word_valid = 1'b0;
    reg  [1:0]  select = 2'd0;
    reg  [10:0] offset = 11'd0;
    reg         byte_valid = 1'b0;
    reg  [7:0]  byte_q = 8'd0;
    reg         end_valid = 1'b0;
    reg         end_good = 1'b0;
    reg  [7:0]  end_lost = 8'd0;
    reg  [10:0] end_length = 11'd0;

    wire        word_ready = (state == S_RUN) & word_valid & ~fifo_hold;
    wire        is_end = word[33];
    wire        consume = word_ready & (is_end | (select == 2'd3));

    // The FIFO pops only a valid head outside hold, so the read request
    // leaves those terms to it and stays short on the RAM enable path.
    wire        take = fifo_read & ~fifo_empty;

    assign fifo_read = ~word_valid | consume;

    // Field positions in the frame
    localparam F_DST_MAC = 0,  F_SRC_MAC = 1,  F_TYPE = 2,     F_ARP_FIXED = 3,
               F_ARP_SHA = 4,  F_ARP_SPA = 5,  F_ARP_TPA = 6,  F_IP_VERSION = 7,
               F_IP_LENGTH = 8, F_IP_FLAGS = 9, F_IP_FRAGMENT = 10, F_IP_PROTOCOL = 11,
               F_IP_SRC = 12,  F_IP_DST = 13,  F_CHECKSUM = 14, F_SRC_PORT = 15,
               F_DST_PORT_HIGH = 16, F_DST_PORT_LOW = 17, F_UDP_LENGTH = 18,
               F_MAGIC_HIGH = 19, F_MAGIC_LOW = 20, F_SEQ = 21, F_OPCODE = 22,
               F_COUNT = 23, F_ADDRESS = 24, F_UDP_SUM = 25, F_UDP_BODY = 26,
               F_UDP_FIELD = 27, F_UDP_LOAD = 28, FIELDS = 29;

    wire        head = (offset[10:6] == 5'd0);
    wire [5:0]  m = offset[5:0];
    // Request buffer words start at frame byte 54, so word i ends at 57 + 4i.
    wire [10:0] word_offset = offset - 11'd57;

    reg  [7:0]  mac_byte, arp_byte, ip_byte;

    always @(*) begin
        case (m[2:0])
            3'd0:    mac_byte = local_mac[47:40];
            3'd1:    mac_byte = local_mac[39:32];
            3'd2:    mac_byte = local_mac[31:24];
            3'd3:    mac_byte = local_mac[23:16];
            3'd4:    mac_byte = local_mac[15:8];
            default: mac_byte = local_mac[7:0];
        endcase

        // 08 00 06 04 00 01 at offsets 16 to 21, then 00 01 at 14 and 15
        case (m[2:0])
            3'd0:    arp_byte = 8'h08;
            3'd2:    arp_byte = 8'h06;
            3'd3:    arp_byte = 8'h04;
            3'd5,
            3'd7:    arp_byte = 8'h01;
            default: arp_byte = 8'h00;
        endcase

        case (m[1:0])
            2'd2:    ip_byte = local_ip[31:24];
            2'd3:    ip_byte = local_ip[23:16];
            2'd0:    ip_byte = local_ip[15:8];
            default: ip_byte = local_ip[7:0];
        endcase
    end

    reg  [FIELDS-1:0] field = {FIELDS{1'b0}};
    reg         high = 1'b0;
    reg  [7:0]  expected = 8'd0;
    reg         word_last = 1'b0;
    reg  [6:0]  word_index = 7'd0;

    always @(posedge clk) begin
        byte_valid <= 1'b0;
        end_valid  <= 1'b0;

        if (take) begin
            word       <= fifo_data;
            word_valid <= 1'b1;
        end else if (consume) begin
            word_valid <= 1'b0;
        end

        if (word_ready) begin
            if (is_end) begin
                end_valid  <= 1'b1;
                end_good   <= word[32];
                end_lost   <= word[23:16];
                end_length <= word[10:0];
                select     <= 2'd0;
                offset     <= 11'd0;
            end else begin
                byte_valid <= 1'b1;
                case (select)
                    2'd0:    byte_q <= word[31:24];
                    2'd1:    byte_q <= word[23:16];
                    2'd2:    byte_q <= word[15:8];
                    default: byte_q <= word[7:0];
                endcase
                select <= select + 2'd1;
                offset <= (offset == 11'h7FF) ? offset : offset + 11'd1;

                field[F_DST_MAC]       <= head & (m <= 6'd5);
                field[F_SRC_MAC]       <= head & (m >= 6'd6) & (m <= 6'd11);
                field[F_TYPE]          <= head & (m >= 6'd12) & (m <= 6'd13);
                field[F_ARP_FIXED]     <= head & (m >= 6'd14) & (m <= 6'd21);
                field[F_ARP_SHA]       <= head & (m >= 6'd22) & (m <= 6'd27);
                field[F_ARP_SPA]       <= head & (m >= 6'd28) & (m <= 6'd31);
                field[F_ARP_TPA]       <= head & (m >= 6'd38) & (m <= 6'd41);
                field[F_IP_VERSION]    <= head & (m == 6'd14);
                field[F_IP_LENGTH]     <= head & (m >= 6'd16) & (m <= 6'd17);
                field[F_IP_FLAGS]      <= head & (m == 6'd20);
                field[F_IP_FRAGMENT]   <= head & (m == 6'd21);
                field[F_IP_PROTOCOL]   <= head & (m == 6'd23);
                field[F_IP_SRC]        <= head & (m >= 6'd26) & (m <= 6'd29);
                field[F_IP_DST]        <= head & (m >= 6'd30) & (m <= 6'd33);
                field[F_CHECKSUM]      <= head & (m >= 6'd15) & (m <= 6'd33) & m[0];
                field[F_SRC_PORT]      <= head & (m >= 6'd34) & (m <= 6'd35);
                field[F_DST_PORT_HIGH] <= head & (m == 6'd36);
                field[F_DST_PORT_LOW]  <= head & (m == 6'd37);
                field[F_UDP_LENGTH]    <= head & (m >= 6'd38) & (m <= 6'd39);
                field[F_MAGIC_HIGH]    <= head & (m == 6'd42);
                field[F_MAGIC_LOW]     <= head & (m == 6'd43);
                field[F_SEQ]           <= head & (m >= 6'd44) & (m <= 6'd45);
                field[F_OPCODE]        <= head & (m == 6'd46);
                field[F_COUNT]         <= head & (m == 6'd47);
                field[F_ADDRESS]       <= head & (m >= 6'd51) & (m <= 6'd53);
                field[F_UDP_SUM]       <= head & (m >= 6'd26) & (m <= 6'd41);
                field[F_UDP_BODY]      <= ~head | (m >= 6'd42);
                field[F_UDP_FIELD]     <= head & (m >= 6'd40) & (m <= 6'd41);
                field[F_UDP_LOAD]      <= head & (m == 6'd40);
                high                   <= ~offset[0];

                // Only offsets 0 to 5 (local MAC), 14 to 21 (ARP constants),
                // 30 to 33 and 38 to 41 (local IP) are compared, so the byte
                // is picked by m[5:3] and a short index to keep the mux
                // shallow.
                case (m[5:3])
                    3'd0:    expected <= mac_byte;
                    3'd1,
                    3'd2:    expected <= arp_byte;
                    default: expected <= ip_byte;
                endcase

                word_last  <= (word_offset[10:9] == 2'd0) & (word_offset[1:0] == 2'd0);
                word_index <= word_offset[8:2];
            end
        end

        if (rst || fifo_hold) begin
            word_valid <= 1'b0;
            byte_valid <= 1'b0;
            end_valid  <= 1'b0;
            select     <= 2'd0;
            offset     <= 11'd0;
        end
    end

    // FIELD CHECKS
    reg         mac_match = 1'b1;
    reg         broadcast = 1'b1;
    reg  [15:0] ethertype = 16'd0;
    reg         arp_ok = 1'b1;
    reg         ip_ok = 1'b1;
    reg  [15:0] total_length = 16'd0;
    reg  [15:0] udp_length = 16'd0;
    reg  [19:0] checksum = 20'd0;
    reg  [31:0] shift = 32'd0;
    reg  [16:0] udp_sum = 17'd17;
    reg  [16:0] udp_left = 17'd0;
    reg         udp_none = 1'b0;

    wire [7:0]  b = byte_q;
    wire [7:0]  previous = shift[7:0];
    wire [15:0] udp_term = high ? {b, 8'h00} : {8'h00, b};

    // The word is written the cycle after its last byte, while shift still
    // holds it.
    assign buf_data = shift;
    wire        match = (b == expected);
    wire        is_arp = (ethertype == 16'h0806);
    wire        is_ip  = (ethertype == 16'h0800);

    always @(posedge clk) begin
        buf_write <= 1'b0;

        if (byte_valid) begin
            shift <= {shift[23:0], b};

            if (word_last) begin
                buf_write <= 1'b1;
                buf_index <= word_index;
            end

            // Ethernet header
            if (field[F_DST_MAC] && !match)
                mac_match <= 1'b0;
            if (field[F_DST_MAC] && b != 8'hFF)
                broadcast <= 1'b0;
            if (field[F_SRC_MAC])
                peer_mac <= {peer_mac[39:0], b};
            if (field[F_TYPE])
                ethertype <= {ethertype[7:0], b};

            // ARP
            if ((field[F_ARP_FIXED] || field[F_ARP_TPA]) && !match)
                arp_ok <= 1'b0;
            if (field[F_ARP_SHA] && is_arp)
                peer_mac <= {peer_mac[39:0], b};
            if (field[F_ARP_SPA] && is_arp)
                peer_ip <= {peer_ip[23:0], b};

            // IPv4
            if (field[F_IP_VERSION] && b != 8'h45)
                ip_ok <= 1'b0;
            if (field[F_IP_LENGTH])
                total_length <= {total_length[7:0], b};
            if (field[F_IP_FLAGS] && b[5:0] != 6'd0)
                ip_ok <= 1'b0;
            if (field[F_IP_FRAGMENT] && b != 8'h00)
                ip_ok <= 1'b0;
            if (field[F_IP_PROTOCOL] && b != 8'd17)
                ip_ok <= 1'b0;
            if (field[F_IP_SRC] && is_ip)
                peer_ip <= {peer_ip[23:0], b};
            if (field[F_IP_DST] && !match)
                ip_ok <= 1'b0;
            if (field[F_CHECKSUM])
                checksum <= checksum + {4'd0, previous, b};

            // UDP
            if (field[F_SRC_PORT])
                peer_port <= {peer_port[7:0], b};
            if (field[F_DST_PORT_HIGH] && b != HOST_PORT[15:8])
                ip_ok <= 1'b0;
            if (field[F_DST_PORT_LOW] && b != HOST_PORT[7:0])
                ip_ok <= 1'b0;
            if (field[F_UDP_LENGTH])
                udp_length <= {udp_length[7:0], b};

            // UDP checksum over the pseudo-header addresses, the UDP header
            // and exactly udp_length bytes, so Ethernet padding stays out.
            // The carry is folded back on the next byte.
            if (field[F_UDP_SUM] || (field[F_UDP_BODY] && !udp_left[16]))
                udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, udp_term} + {16'd0, udp_sum[16]};
            if (field[F_UDP_BODY])
                udp_left <= udp_left - 17'd1;
            if (field[F_UDP_LOAD])
                udp_left <= {1'b0, udp_length} - 17'd9;
            if (field[F_UDP_FIELD])
                udp_none <= (b == 8'h00) & (udp_none | high);

            // Request header
            if (field[F_MAGIC_HIGH])
                req_magic_ok <= (b == 8'h57);
            if (field[F_MAGIC_LOW] && b != 8'h53)
                req_magic_ok <= 1'b0;
            if (field[F_SEQ])
                req_seq <= {req_seq[7:0], b};
            if (field[F_OPCODE])
                req_opcode <= b;
            if (field[F_COUNT])
                req_count <= b;
            if (field[F_ADDRESS])
                req_address <= {req_address[15:0], b};
        end

        if (end_valid || rst || fifo_hold) begin
            mac_match <= 1'b1;
            broadcast <= 1'b1;
            arp_ok    <= 1'b1;
            ip_ok     <= 1'b1;
            checksum  <= 20'd0;
            udp_sum   <= 17'd17;
        end
    end

    // Checksum fold and lengths, settled long before the end word
    reg  [16:0] fold = 17'd0;
    reg         checksum_ok = 1'b0;
    reg         lengths_ok = 1'b0;
    reg  [16:0] frame_needed = 17'd0;

    // The UDP sum settles three cycles after the last data byte, and at
    // least four FCS bytes pass before the end word. The pseudo-header
    // length is added here, and the last fold is a compare, because a sum
    // of 0x10000 is never reached.
    reg  [16:0] udp_partial = 17'd0;
    reg         udp_carry = 1'b0;
    reg  [16:0] udp_total = 17'd0;
    reg         udp_ok = 1'b0;

    always @(posedge clk) begin
        udp_partial <= {1'b0, udp_sum[15:0]} + {1'b0, udp_length};
        udp_carry   <= udp_sum[16];
        udp_total   <= {1'b0, udp_partial[15:0]} + {15'd0, {1'b0, udp_partial[16]} + {1'b0, udp_carry}};
        udp_ok      <= udp_none | (udp_total == 17'h0FFFF);
    end

    always @(posedge clk) begin
        fold         <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
        checksum_ok  <= (fold[15:0] + {15'd0, fold[16]} == 16'hFFFF);
        lengths_ok   <= (udp_length == total_length - 16'd20) &&
                        (udp_length >= 16'd8) && (total_length >= 16'd28);
        frame_needed <= {1'b0, total_length} + 17'd18;
        req_length   <= udp_length - 16'd8;
    end

    // FRAME END
    wire        for_us_arp = is_arp & arp_ok & (mac_match | broadcast);
    wire        to_host_port = is_ip & ip_ok & mac_match & checksum_ok & lengths_ok &
                               ({6'd0, end_length} >= frame_needed);
    wire        for_us_udp = to_host_port & udp_ok;
    wire        handoff = end_valid & end_good & (for_us_arp | for_us_udp);

    always @(posedge clk) begin
        arp_start  <= 1'b0;
        udp_start  <= 1'b0;
        count_good     <= 1'b0;
        count_drop     <= 9'd0;
        count_checksum <= 1'b0;

        if (rst) begin
            state <= S_RUN;
        end else begin
            case (state)
                S_RUN:
                    if (word_ready && is_end)
                        state <= S_DECIDE;
                S_DECIDE:
                    if (handoff)
                        state <= S_ENGINE;
                    else
                        state <= S_RUN;
                default:
                    if (engine_done)
                        state <= S_RUN;
            endcase

            if (end_valid) begin
                count_good     <= end_good;
                count_drop     <= {1'b0, end_lost} + {8'd0, ~end_good};
                count_checksum <= end_good & ~for_us_arp & to_host_port & ~udp_ok;
                arp_start      <= handoff & for_us_arp;
                udp_start      <= handoff & ~for_us_arp;
            end
        end
    end

endmodule

`default_nettype wire
