// Reciprocal square root of a column norm, table seed and one Newton step.
`timescale 1ns / 1ps
`default_nettype none

module upd_rsqrt (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [40:0] norm,
    output reg         done = 1'b0,
    output reg  [17:0] scale = 18'd0,  // y, about 2^16 / sqrt(norm / 4^shift)
    output reg  [4:0]  shift = 5'd0    // p
);

    localparam [3:0] IDLE = 4'd0, ALIGN = 4'd1, SEED = 4'd2, SQUARE = 4'd3, SQUARE_WAIT = 4'd4,
                     PRODUCT = 4'd5, PRODUCT_WAIT = 4'd6, CORRECT = 4'd7, NEWTON = 4'd8,
                     NEWTON_WAIT = 4'd9, RESULT = 4'd10;

    reg  [3:0]  state = IDLE;
    reg  [41:0] window = 42'd0;
    reg  [4:0]  steps = 5'd0;
    reg  [15:0] mantissa = 16'd0;       // f
    reg  [15:0] seed = 16'd0;           // y0
    // The Newton step halves u, so its low bit is never read.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [18:0] correction = 19'd0;     // u
    /* verilator lint_on UNUSEDSIGNAL */

    // SHARED MULTIPLIER
    reg  signed [17:0] factor_a = 18'sd0;
    reg  signed [17:0] factor_b = 18'sd0;
    // The three products stay below 2^34, so the top bits are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [35:0] product = 36'sd0;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        product <= factor_a * factor_b;

    // SEED TABLE
    wire [15:0] table_seed;

    upd_rsqrt_table seed_table (.index(mantissa[15:9]), .seed(table_seed));

    // ROUNDED PRODUCTS
    wire [16:0] square_rounded = product[32:16] + {16'd0, product[15]};
    wire [18:0] product_rounded = product[32:14] + {18'd0, product[13]};
    wire [17:0] newton_rounded = product[33:16] + {17'd0, product[15]};
    wire [17:0] newton_term = 18'd98304 - correction[18:1];

    // SEQUENCE
    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            state <= IDLE;
            steps <= 5'd0;
        end else begin
            case (state)
                IDLE:
                    if (start) begin
                        steps <= 5'd20;
                        state <= ALIGN;
                    end
                ALIGN: begin
                    steps <= steps - 5'd1;
                    if (steps == 5'd0)
                        state <= SEED;
                end
                SEED:         state <= SQUARE;
                SQUARE:       state <= SQUARE_WAIT;
                SQUARE_WAIT:  state <= PRODUCT;
                PRODUCT:      state <= PRODUCT_WAIT;
                PRODUCT_WAIT: state <= CORRECT;
                CORRECT:      state <= NEWTON;
                NEWTON:       state <= NEWTON_WAIT;
                NEWTON_WAIT:  state <= RESULT;
                RESULT: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end
                default:
                    state <= IDLE;
            endcase
        end
    end

    // ARITHMETIC
    always @(posedge clk) begin
        case (state)
            IDLE:
                if (start) begin
                    window <= {1'b0, norm};
                    shift  <= 5'd20;
                end

            // Shift the norm up two bits a cycle until its top pair is set, so the
            // mantissa f is always bits 41:26 of the window. All 20 steps are
            // taken whatever the norm, to keep the cycle count fixed.
            ALIGN: begin
                if ((window[41:40] == 2'b00) & (shift != 5'd0)) begin
                    window <= window << 2;
                    shift  <= shift - 5'd1;
                end
                mantissa <= window[41:26];
            end

            SEED:
                seed <= table_seed;

            // t = round(y0^2, 16)
            SQUARE: begin
                factor_a <= {2'b00, seed};
                factor_b <= {2'b00, seed};
            end

            // u = round(f t, 14)
            PRODUCT: begin
                factor_a <= {2'b00, mantissa};
                factor_b <= {1'b0, square_rounded};
            end
            CORRECT:
                correction <= product_rounded;

            // y = round(y0 (3 2^16 - u + 1) / 2, 16)
            NEWTON: begin
                factor_a <= {2'b00, seed};
                factor_b <= newton_term;
            end
            RESULT:
                scale <= newton_rounded;

            default: ;
        endcase
    end

endmodule

`default_nettype wire
