// Decodes the clk_dp register bus and keeps the stream registers and counters.
`timescale 1ns / 1ps
`default_nettype none

module dp_regs #(
    parameter TONES = 768,
    parameter [16:0] LAMBDA_RESET = 17'd98304     // fixed.LAMBDA, 0.75
) (
    input  wire        clk_dp,
    input  wire        rst_dp,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [19:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ready = 1'b0,
    output reg  [31:0] bus_rdata = 32'd0,
    output reg  [1:0]  bus_status = 2'd0,

    output reg         stream_enable = 1'b0,
    output reg  [16:0] lambda = LAMBDA_RESET,
    output reg  [15:0] merge_timeout = 16'd500,
    input  wire [5:0]  config_user,
    output wire [15:0] config_data,

    input  wire        count_accepted,
    input  wire        count_failed,
    input  wire        count_unpaired,
    input  wire        count_stalled,
    input  wire        count_started,
    input  wire        count_skipped,
    input  wire        count_committed,
    input  wire        count_queued,
    input  wire        count_full,
    input  wire        count_early,
    input  wire        count_frame_sync,
    input  wire        count_disabled,
    input  wire        count_cut,

    output reg         table_access = 1'b0,
    output wire        table_write,
    output wire [3:0]  table_sequence,
    output wire [9:0]  table_tone,
    output wire [31:0] table_wdata,
    input  wire        table_ack,
    input  wire [31:0] table_rdata,

    output reg         user_access = 1'b0,
    output wire        user_write,
    output wire [5:0]  user_id,
    output wire [2:0]  user_field,
    output wire        user_reinit,
    output wire        user_energy,
    input  wire        user_ack,
    input  wire [31:0] user_rdata,

    output reg         basis_rd_req = 1'b0,
    output wire [12:0] basis_rd_addr,
    input  wire        basis_rd_ack,
    input  wire [31:0] basis_rd_data
);

    localparam [9:0] TONE_LIMIT = TONES[9:0];

    // REQUEST FIELDS
    // The bus holds the request until the answer, so the units below see
    // its fields directly.
    assign table_write    = bus_write;
    assign table_sequence = bus_addr[13:10];
    assign table_tone     = bus_addr[9:0];
    assign table_wdata    = bus_wdata;
    assign user_write     = bus_write;
    assign user_id        = user_energy ? bus_addr[7:2] : bus_addr[8:3];
    assign user_field     = user_energy ? {1'b0, bus_addr[1:0]} : bus_addr[2:0];
    assign user_reinit    = bus_wdata[31];
    assign basis_rd_addr  = bus_addr[12:0];

    // DECODE
    wire in_stream = (bus_addr[19:12] == 8'h00);
    wire in_user   = (bus_addr[19:9] == 11'b0000_0001_000);
    wire in_energy = (bus_addr[19:8] == 12'h020);
    wire in_table  = (bus_addr[19:14] == 6'b0000_01) & (bus_addr[9:0] < TONE_LIMIT);
    wire in_basis  = (bus_addr[19:13] == 7'b0000_100);
    wire is_config = in_user & (bus_addr[2:0] == 3'd0);

    assign user_energy = in_energy;

    // PER-USER CONFIG
    // Enable, sequence and warm-up in LUT RAM without reset. Every user is
    // disabled after power-up.
    (* ram_style = "distributed" *)
    reg [12:0] user_config [0:63];
    integer    user_index;
    initial
        for (user_index = 0; user_index < 64; user_index = user_index + 1)
            user_config[user_index] = 13'h020;   // warm-up 1, sequence 0, disabled

    wire [12:0] stream_config = user_config[config_user];
    wire [12:0] host_config = user_config[bus_addr[8:3]];

    assign config_data = {stream_config[12:1], 3'd0, stream_config[0]};

    // COUNTERS
    localparam COUNTERS = 13;

    wire [COUNTERS-1:0] events = {count_cut, count_disabled, count_frame_sync, count_early, count_full,
                                  count_queued, count_committed, count_skipped, count_started,
                                  count_stalled, count_unpaired, count_failed, count_accepted};
    reg  [31:0] counter [0:COUNTERS-1];
    wire        counter_hit = in_stream & (bus_addr[11:4] == 8'h01) & (bus_addr[3:0] < COUNTERS);
    wire        counter_clear = bus_valid & bus_write & counter_hit;
    integer     index;

    always @(posedge clk_dp) begin
        for (index = 0; index < COUNTERS; index = index + 1) begin
            if (rst_dp)
                counter[index] <= 32'd0;
            else if (counter_clear && {28'd0, bus_addr[3:0]} == index)
                counter[index] <= 32'd0;
            else if (events[index] && counter[index] != 32'hFFFFFFFF)
                counter[index] <= counter[index] + 32'd1;
        end
    end

    // BUS
    localparam IDLE       = 2'd0;
    localparam WAIT_TABLE = 2'd1;
    localparam WAIT_USER  = 2'd2;
    localparam WAIT_BASIS = 2'd3;

    reg [1:0] phase = IDLE;

    always @(posedge clk_dp) begin
        bus_ready    <= 1'b0;
        table_access <= 1'b0;
        user_access  <= 1'b0;
        basis_rd_req <= 1'b0;

        if (bus_valid & bus_write & is_config & ~rst_dp)
            user_config[bus_addr[8:3]] <= {bus_wdata[15:4], bus_wdata[0]};

        if (rst_dp) begin
            phase         <= IDLE;
            stream_enable <= 1'b0;
            lambda        <= LAMBDA_RESET;
            merge_timeout <= 16'd500;
        end else begin
            case (phase)
                IDLE: begin
                    if (bus_valid) begin
                        bus_status <= 2'd0;
                        bus_rdata  <= 32'd0;
                        if (in_stream) begin
                            bus_ready <= 1'b1;
                            if (counter_hit) begin
                                bus_rdata <= counter[bus_addr[3:0]];
                            end else begin
                                case (bus_addr[11:0])
                                    12'h000: begin
                                        bus_rdata <= {31'd0, stream_enable};
                                        if (bus_write)
                                            stream_enable <= bus_wdata[0];
                                    end
                                    12'h001: begin
                                        bus_rdata <= {15'd0, lambda};
                                        if (bus_write)
                                            lambda <= bus_wdata[16:0];
                                    end
                                    12'h002: begin
                                        bus_rdata <= {16'd0, merge_timeout};
                                        if (bus_write)
                                            merge_timeout <= bus_wdata[15:0];
                                    end
                                    default:
                                        bus_status <= 2'd2;
                                endcase
                            end
                        end else if (is_config & ~(bus_write & bus_wdata[31])) begin
                            bus_ready <= 1'b1;
                            bus_rdata <= {16'd0, host_config[12:1], 3'd0, host_config[0]};
                        end else if (in_user | in_energy) begin
                            user_access <= 1'b1;
                            phase       <= WAIT_USER;
                        end else if (in_table) begin
                            table_access <= 1'b1;
                            phase        <= WAIT_TABLE;
                        end else if (in_basis & ~bus_write) begin
                            basis_rd_req <= 1'b1;
                            phase        <= WAIT_BASIS;
                        end else if (in_basis) begin
                            bus_ready <= 1'b1;
                        end else begin
                            bus_ready  <= 1'b1;
                            bus_status <= 2'd2;
                        end
                    end
                end
                WAIT_TABLE: begin
                    if (table_ack) begin
                        bus_ready <= 1'b1;
                        bus_rdata <= bus_write ? 32'd0 : table_rdata;
                        phase     <= IDLE;
                    end
                end
                WAIT_USER: begin
                    if (user_ack) begin
                        bus_ready <= 1'b1;
                        bus_rdata <= bus_write ? 32'd0 : user_rdata;
                        phase     <= IDLE;
                    end
                end
                default: begin
                    if (basis_rd_ack) begin
                        bus_ready <= 1'b1;
                        bus_rdata <= basis_rd_data;
                        phase     <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
