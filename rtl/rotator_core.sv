// Rotation of a complex sample by a phase-table coefficient given as Booth
// digits, rounded by 2^(SHIFT + extra_shift) and saturated to 16 bits.
//
// We use three products, k1 = C (I + Q), k2 = I (S - C) and k3 = Q (C + S),
// with real part k1 - k3 and imaginary part k1 + k2. Stage one forms I + Q,
// stage two selects the Booth rows, shares those of k1 between both parts and
// reduces each part with its rounding bit to a few rows, stage three adds
// them and drops the rounded bits, and stage four saturates. The digits come
// one cycle after the sample, and extra_shift must stay put while samples
// are in flight.
module rotator_core #(
    parameter int WIDTH = 16,
    parameter int SHIFT = 15,
    parameter int MAX_EXTRA_SHIFT = 0
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    input  logic [1:0]              extra_shift,
    input  logic [7:0][2:0]         cos_digits,
    input  logic [8:0][2:0]         difference_digits,
    input  logic [8:0][2:0]         total_digits,
    output logic signed [15:0]      out_i,
    output logic signed [15:0]      out_q
);

    // Cycles from sample to result
    localparam int LATENCY = 4;
    localparam int FULL = WIDTH + 16;
    localparam int SCALED = FULL - SHIFT;
    localparam logic [FULL-1:0] ROUND_MASK = ((FULL'(1) << (MAX_EXTRA_SHIFT + 1)) - FULL'(1)) << (SHIFT - 1);

    // Stage 1: I + Q
    logic signed [WIDTH:0]   sum_1;
    logic signed [WIDTH-1:0] data_i_1;
    logic signed [WIDTH-1:0] data_q_1;

    always_ff @(posedge clk) begin
        sum_1 <= (WIDTH + 1)'(in_i) + (WIDTH + 1)'(in_q);
        data_i_1 <= in_i;
        data_q_1 <= in_q;
    end

    // Stage 2: Booth rows, sign bit inverted
    function automatic logic [WIDTH+1:0] sum_row(input logic signed [WIDTH:0] data, input logic [2:0] digit);
        logic [WIDTH+1:0] magnitude;
        logic [WIDTH+1:0] selected;
        magnitude = digit[1] ? {data[WIDTH], data} : (digit[0] ? {data, 1'b0} : '0);
        selected = digit[2] ? ~magnitude : magnitude;
        return {~selected[WIDTH+1], selected[WIDTH:0]};
    endfunction

    function automatic logic [WIDTH:0] data_row(input logic signed [WIDTH-1:0] data, input logic [2:0] digit,
                                                input logic negate);
        logic [WIDTH:0] magnitude;
        logic [WIDTH:0] selected;
        magnitude = digit[1] ? {data[WIDTH-1], data} : (digit[0] ? {data, 1'b0} : '0);
        selected = (digit[2] ^ negate) ? ~magnitude : magnitude;
        return {~selected[WIDTH], selected[WIDTH-1:0]};
    endfunction

    logic [7:0][WIDTH+1:0] k1_rows;
    logic [7:0]            k1_corrections;
    logic [8:0][WIDTH:0]   k2_rows;
    logic [8:0]            k2_corrections;
    logic [8:0][WIDTH:0]   k3_rows;
    logic [8:0]            k3_corrections;

    for (genvar i = 0; i < 8; i++) begin : g_k1
        assign k1_rows[i] = sum_row(sum_1, cos_digits[i]);
        assign k1_corrections[i] = cos_digits[i][2];
    end

    // k3 enters the real part negated, so its digits change sign
    for (genvar i = 0; i < 9; i++) begin : g_k23
        assign k2_rows[i] = data_row(data_i_1, difference_digits[i], 1'b0);
        assign k2_corrections[i] = difference_digits[i][2];
        assign k3_rows[i] = data_row(data_q_1, total_digits[i], 1'b1);
        assign k3_corrections[i] = !total_digits[i][2];
    end

    logic [FULL-1:0] round_bit;
    logic [FULL-1:0] real_total;
    logic [FULL-1:0] imag_total;

    assign round_bit = FULL'(1) << (SHIFT - 1 + int'(extra_shift));

    booth_product #(
        .WIDTH       (WIDTH),
        .FULL        (FULL),
        .ADDEND_MASK (ROUND_MASK)
    ) u_real (
        .clk           (clk),
        .rows_a        (k1_rows),
        .corrections_a (k1_corrections),
        .rows_b        (k3_rows),
        .corrections_b (k3_corrections),
        .addend        (round_bit),
        .total         (real_total)
    );

    booth_product #(
        .WIDTH       (WIDTH),
        .FULL        (FULL),
        .ADDEND_MASK (ROUND_MASK)
    ) u_imag (
        .clk           (clk),
        .rows_a        (k1_rows),
        .corrections_a (k1_corrections),
        .rows_b        (k2_rows),
        .corrections_b (k2_corrections),
        .addend        (round_bit),
        .total         (imag_total)
    );

    // Stage 3: drop the rounded bits
    logic signed [SCALED-1:0] real_3;
    logic signed [SCALED-1:0] imag_3;

    always_ff @(posedge clk) begin
        case (extra_shift)
            2'd0: begin
                real_3 <= $signed(real_total[FULL-1:SHIFT]);
                imag_3 <= $signed(imag_total[FULL-1:SHIFT]);
            end
            2'd1: begin
                real_3 <= SCALED'($signed(real_total[FULL-1:SHIFT+1]));
                imag_3 <= SCALED'($signed(imag_total[FULL-1:SHIFT+1]));
            end
            default: begin
                real_3 <= SCALED'($signed(real_total[FULL-1:SHIFT+2]));
                imag_3 <= SCALED'($signed(imag_total[FULL-1:SHIFT+2]));
            end
        endcase
    end

    // Stage 4: saturate
    function automatic logic signed [15:0] saturate(input logic signed [SCALED-1:0] value);
        if (value > SCALED'(32767)) begin
            return 16'sd32767;
        end
        if (value < -SCALED'(32768)) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        out_i <= saturate(real_3);
        out_q <= saturate(imag_3);
    end

endmodule
