// Complex multiply by a phase-table coefficient given as radix-4 digits,
// rounded and saturated to 16 bits.
//
// We use three real products, C (I + Q), I (S - C) and Q (C + S). Stage one
// forms I + Q while rotator_digits registers the digits, so the digits arrive
// one cycle after the sample. Stage two multiplies by three digits at a time,
// one small array each, stage three adds the pieces and the rounding
// constant, and stage four shifts and saturates. Only the valid bit is reset.
module rotator_core #(
    parameter int WIDTH = 16,
    parameter int SHIFT = 15
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    input  logic [25:0][2:0]        digits,
    input  logic [1:0]              extra_shift,  // 0 to 2
    output logic                    out_valid,
    output logic signed [15:0]      out_i,
    output logic signed [15:0]      out_q
);

    // Cycles from sample to result
    localparam int LATENCY = 4;
    localparam int SUM_WIDTH = WIDTH + 1;
    localparam int FULL_WIDTH = WIDTH + 17;

    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];

    // Stage 1: I + Q
    logic signed [SUM_WIDTH-1:0] sum_1;
    logic signed [WIDTH-1:0]     data_i_1;
    logic signed [WIDTH-1:0]     data_q_1;
    logic [7:0][2:0]             digits_c_1;
    logic [8:0][2:0]             digits_d_1;
    logic [8:0][2:0]             digits_e_1;
    logic [1:0]                  shift_1;

    always_ff @(posedge clk) begin
        sum_1 <= SUM_WIDTH'(in_i) + SUM_WIDTH'(in_q);
        data_i_1 <= in_i;
        data_q_1 <= in_q;
        shift_1 <= extra_shift;
    end

    assign digits_c_1 = digits[7:0];
    assign digits_d_1 = digits[16:8];
    assign digits_e_1 = digits[25:17];

    // Stage 2: partial products over digits 0-2, 3-5 and 6 up
    localparam int PIECE_1 = SUM_WIDTH + 7;
    localparam int PIECE_D = WIDTH + 7;

    logic signed [PIECE_1-1:0] k1_piece [3];
    logic signed [PIECE_D-1:0] k2_piece [3];
    logic signed [PIECE_D-1:0] k3_piece [3];

    for (genvar p = 0; p < 3; p++) begin : g_piece
        localparam int DIGITS_C = (p == 2) ? 2 : 3;

        logic signed [SUM_WIDTH+2*DIGITS_C:0] k1_product;

        booth_product #(.WIDTH(SUM_WIDTH), .DIGITS(DIGITS_C)) u_k1 (
            .data    (sum_1),
            .digits  (digits_c_1[3*p +: DIGITS_C]),
            .product (k1_product)
        );

        booth_product #(.WIDTH(WIDTH), .DIGITS(3)) u_k2 (
            .data    (data_i_1),
            .digits  (digits_d_1[3*p +: 3]),
            .product (k2_piece[p])
        );

        booth_product #(.WIDTH(WIDTH), .DIGITS(3)) u_k3 (
            .data    (data_q_1),
            .digits  (digits_e_1[3*p +: 3]),
            .product (k3_piece[p])
        );

        assign k1_piece[p] = PIECE_1'(k1_product);
    end

    logic signed [PIECE_1-1:0] k1_piece_2 [3];
    logic signed [PIECE_D-1:0] k2_piece_2 [3];
    logic signed [PIECE_D-1:0] k3_piece_2 [3];
    logic [1:0]                shift_2;

    always_ff @(posedge clk) begin
        k1_piece_2 <= k1_piece;
        k2_piece_2 <= k2_piece;
        k3_piece_2 <= k3_piece;
        shift_2 <= shift_1;
    end

    // Stage 3: merge the pieces, add the rounding constant
    logic signed [FULL_WIDTH-1:0] k1_full [3];
    logic signed [FULL_WIDTH-1:0] k2_full [3];
    logic signed [FULL_WIDTH-1:0] k3_full [3];
    logic signed [FULL_WIDTH-1:0] round_constant;
    logic signed [FULL_WIDTH-1:0] real_3;
    logic signed [FULL_WIDTH-1:0] imag_3;
    logic [1:0]                   shift_3;

    for (genvar p = 0; p < 3; p++) begin : g_align
        assign k1_full[p] = FULL_WIDTH'(k1_piece_2[p]) <<< (6 * p);
        assign k2_full[p] = FULL_WIDTH'(k2_piece_2[p]) <<< (6 * p);
        assign k3_full[p] = FULL_WIDTH'(k3_piece_2[p]) <<< (6 * p);
    end

    always_comb begin
        case (shift_2)
            2'd0: round_constant = FULL_WIDTH'(1) <<< (SHIFT - 1);
            2'd1: round_constant = FULL_WIDTH'(1) <<< SHIFT;
            default: round_constant = FULL_WIDTH'(1) <<< (SHIFT + 1);
        endcase
    end

    always_ff @(posedge clk) begin
        real_3 <= k1_full[0] + k1_full[1] + k1_full[2] - k3_full[0] - k3_full[1] - k3_full[2] + round_constant;
        imag_3 <= k1_full[0] + k1_full[1] + k1_full[2] + k2_full[0] + k2_full[1] + k2_full[2] + round_constant;
        shift_3 <= shift_2;
    end

    // Stage 4: shift and saturate
    logic signed [FULL_WIDTH-1:0] real_shifted;
    logic signed [FULL_WIDTH-1:0] imag_shifted;

    always_comb begin
        case (shift_3)
            2'd0: begin
                real_shifted = FULL_WIDTH'($signed(real_3[FULL_WIDTH-1:SHIFT]));
                imag_shifted = FULL_WIDTH'($signed(imag_3[FULL_WIDTH-1:SHIFT]));
            end
            2'd1: begin
                real_shifted = FULL_WIDTH'($signed(real_3[FULL_WIDTH-1:SHIFT+1]));
                imag_shifted = FULL_WIDTH'($signed(imag_3[FULL_WIDTH-1:SHIFT+1]));
            end
            default: begin
                real_shifted = FULL_WIDTH'($signed(real_3[FULL_WIDTH-1:SHIFT+2]));
                imag_shifted = FULL_WIDTH'($signed(imag_3[FULL_WIDTH-1:SHIFT+2]));
            end
        endcase
    end

    always_ff @(posedge clk) begin
        out_i <= saturate(real_shifted);
        out_q <= saturate(imag_shifted);
    end

    function automatic logic signed [15:0] saturate(input logic signed [FULL_WIDTH-1:0] value);
        if (value > FULL_WIDTH'(32767)) begin
            return 16'sd32767;
        end
        if (value < -FULL_WIDTH'(32768)) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

endmodule
