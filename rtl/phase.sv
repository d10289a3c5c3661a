// Common phase of each LTF symbol from its pilot pairs
//
// One pipelined 16 x 16 multiplier takes the eight real products of a pilot
// pair in eight cycles and accumulates conj(y0) yn P[0][n] exactly. Pilot
// tones are at least 20 tones apart, so a pair always finishes before the
// next one arrives. Once the last product of a symbol is in, a vectoring
// CORDIC of 14 iterations, one a cycle, turns the correlation into the
// derotation phase. theta_valid[n] rises when theta_n is final, and symbol 0,
// the reference, counts as valid from start.
module phase (
    input  logic             clk,
    input  logic             rst,
    input  logic             start,
    input  logic [2:0]       ltf_count,

    input  logic             pilot_valid,
    input  logic [1:0]       pilot_sym,
    input  logic [1:0][31:0] pilot_y0,
    input  logic [1:0][31:0] pilot_yn,
    input  logic             sym_end,
    input  logic [1:0]       sym_end_index,

    output logic [3:0][9:0]  theta,
    output logic [3:0]       theta_valid,
    output logic             done
);

    // The correlation stays below 2^37 in magnitude, and the CORDIC gain of
    // about 1.65 keeps the vector well inside 41 bits.
    localparam int ACC_WIDTH = 38;
    localparam int VECTOR_WIDTH = 41;

    function automatic logic [15:0] atan_step(input logic [3:0] i);
        case (i)
            4'd0:    atan_step = 16'd8192;
            4'd1:    atan_step = 16'd4836;
            4'd2:    atan_step = 16'd2555;
            4'd3:    atan_step = 16'd1297;
            4'd4:    atan_step = 16'd651;
            4'd5:    atan_step = 16'd326;
            4'd6:    atan_step = 16'd163;
            4'd7:    atan_step = 16'd81;
            4'd8:    atan_step = 16'd41;
            4'd9:    atan_step = 16'd20;
            4'd10:   atan_step = 16'd10;
            4'd11:   atan_step = 16'd5;
            4'd12:   atan_step = 16'd3;
            default: atan_step = 16'd1;
        endcase
    endfunction

    logic [1:0] last_symbol;

    always_comb begin
        case (ltf_count)
            3'd4:    last_symbol = 2'd3;
            3'd2:    last_symbol = 2'd1;
            default: last_symbol = 2'd0;
        endcase
    end

    // Pilot pair and product sequence
    logic [1:0][31:0] pair_y0;
    logic [1:0][31:0] pair_yn;
    logic             pair_negate;
    logic [1:0]       pair_symbol;
    logic             stepping;
    logic [2:0]       step;

    always_ff @(posedge clk) begin
        if (pilot_valid) begin
            pair_y0 <= pilot_y0;
            pair_yn <= pilot_yn;
            pair_negate <= pilot_sym == 2'd1;
            pair_symbol <= pilot_sym;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            stepping <= 1'b0;
            step <= 3'd0;
        end else if (pilot_valid) begin
            stepping <= 1'b1;
            step <= 3'd0;
        end else if (stepping) begin
            step <= step + 3'd1;
            if (step == 3'd7)
                stepping <= 1'b0;
        end
    end

    // Stage A: operands
    // Steps 4c..4c+3 of chain c: re += a*c + b*d, im += a*d - b*c.
    logic [31:0]        step_y0;
    logic [31:0]        step_yn;
    logic signed [15:0] a_x;
    logic signed [15:0] a_y;
    logic               a_valid;
    logic               a_imag;
    logic               a_subtract;
    logic [1:0]         a_symbol;

    assign step_y0 = pair_y0[step[2]];
    assign step_yn = pair_yn[step[2]];

    always_ff @(posedge clk) begin
        if (rst || start)
            a_valid <= 1'b0;
        else
            a_valid <= stepping;
    end

    always_ff @(posedge clk) begin
        if (stepping) begin
            a_x <= step[0] ? step_y0[31:16] : step_y0[15:0];
            a_y <= (step[0] ^ step[1]) ? step_yn[31:16] : step_yn[15:0];
            a_imag <= step[1];
            a_subtract <= (step[1:0] == 2'd3) ^ pair_negate;
            a_symbol <= pair_symbol;
        end
    end

    // Stage B: four 16 x 4 partial products
    logic signed [19:0] b_part3;
    logic signed [20:0] b_part2;
    logic signed [20:0] b_part1;
    logic signed [20:0] b_part0;
    logic               b_valid;
    logic               b_imag;
    logic               b_subtract;
    logic [1:0]         b_symbol;

    always_ff @(posedge clk) begin
        if (rst || start)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    always_ff @(posedge clk) begin
        if (a_valid) begin
            b_part3 <= a_x * $signed(a_y[15:12]);
            b_part2 <= a_x * $signed({1'b0, a_y[11:8]});
            b_part1 <= a_x * $signed({1'b0, a_y[7:4]});
            b_part0 <= a_x * $signed({1'b0, a_y[3:0]});
            b_imag <= a_imag;
            b_subtract <= a_subtract;
            b_symbol <= a_symbol;
        end
    end

    // Stage C: product
    logic signed [31:0] c_product;
    logic               c_valid;
    logic               c_imag;
    logic               c_subtract;
    logic [1:0]         c_symbol;

    always_ff @(posedge clk) begin
        if (rst || start)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    always_ff @(posedge clk) begin
        if (b_valid) begin
            c_product <= (32'(b_part3) <<< 12) + (32'(b_part2) <<< 8)
                       + (32'(b_part1) <<< 4) + 32'(b_part0);
            c_imag <= b_imag;
            c_subtract <= b_subtract;
            c_symbol <= b_symbol;
        end
    end

    // Stage D: correlation accumulators
    logic signed [ACC_WIDTH-1:0] correlation_re;
    logic signed [ACC_WIDTH-1:0] correlation_im;
    logic signed [ACC_WIDTH-1:0] term;
    logic signed [ACC_WIDTH-1:0] correlation_base;
    logic signed [ACC_WIDTH-1:0] correlation_sum;
    logic                        closing;

    // A closing symbol hands its sums to the CORDIC, and the next symbol
    // starts from zero in the same cycle.
    assign term = c_subtract ? ~ACC_WIDTH'(c_product) : ACC_WIDTH'(c_product);
    assign correlation_base = closing ? '0 : (c_imag ? correlation_im : correlation_re);
    assign correlation_sum = correlation_base + term + ACC_WIDTH'(c_subtract);

    always_ff @(posedge clk) begin
        if (rst || start) begin
            correlation_re <= '0;
            correlation_im <= '0;
        end else if (c_valid) begin
            if (c_imag)
                correlation_im <= correlation_sum;
            else
                correlation_re <= correlation_sum;
            if (closing && c_imag)
                correlation_re <= '0;
            if (closing && !c_imag)
                correlation_im <= '0;
        end else if (closing) begin
            correlation_re <= '0;
            correlation_im <= '0;
        end
    end

    // Symbol end
    // The symbol end may come while the products of its last pilots are
    // still in the pipeline, so the symbol closes once none of its products
    // is left. Products of the next symbol may follow them closely.
    logic       pending;
    logic [1:0] pending_index;
    logic       in_flight;
    logic       load;

    assign in_flight = (stepping && pair_symbol == pending_index)
                    || (a_valid && a_symbol == pending_index)
                    || (b_valid && b_symbol == pending_index)
                    || (c_valid && c_symbol == pending_index);
    assign closing = pending && !in_flight;
    assign load = closing && pending_index != 2'd0;

    always_ff @(posedge clk) begin
        if (rst || start) begin
            pending <= 1'b0;
        end else if (sym_end) begin
            pending <= 1'b1;
        end else if (closing) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (sym_end)
            pending_index <= sym_end_index;
    end

    // Vectoring CORDIC
    // The angle register keeps only the low 16 bits, which is enough because
    // the phase takes bits [15:5] of the sum. The iteration is one-hot, so the
    // shifts are plain selects.
    logic signed [VECTOR_WIDTH-1:0] cordic_x;
    logic signed [VECTOR_WIDTH-1:0] cordic_y;
    logic [15:0]                    angle;
    logic [13:0]                    turn;
    logic                           rounding;
    logic [1:0]                     cordic_index;
    logic signed [VECTOR_WIDTH-1:0] shifted_x;
    logic signed [VECTOR_WIDTH-1:0] shifted_y;
    logic [15:0]                    arc;
    logic signed [VECTOR_WIDTH-1:0] start_x;
    logic signed [VECTOR_WIDTH-1:0] start_y;
    logic                           y_positive;
    logic                           flip;

    assign start_x = VECTOR_WIDTH'(correlation_re);
    assign start_y = VECTOR_WIDTH'(correlation_im);
    assign flip = correlation_re < 0;
    assign y_positive = !cordic_y[VECTOR_WIDTH-1] && cordic_y != '0;

    always_comb begin
        shifted_x = '0;
        shifted_y = '0;
        arc = '0;
        for (int i = 0; i < 14; i++) begin
            if (turn[i]) begin
                shifted_x = shifted_x | (cordic_x >>> i);
                shifted_y = shifted_y | (cordic_y >>> i);
                arc = arc | atan_step(4'(i));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            turn <= '0;
            rounding <= 1'b0;
        end else begin
            turn <= load ? 14'd1 : turn << 1;
            rounding <= turn[13];
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            cordic_x <= flip ? -start_x : start_x;
            cordic_y <= flip ? -start_y : start_y;
            angle <= flip ? 16'h8000 : 16'h0000;
            cordic_index <= pending_index;
        end else if (turn != '0) begin
            cordic_x <= cordic_x + (y_positive ? shifted_y : ~shifted_y) + {40'd0, !y_positive};
            cordic_y <= cordic_y + (y_positive ? ~shifted_x : shifted_x) + {40'd0, y_positive};
            angle <= angle + (y_positive ? arc : ~arc) + 16'(!y_positive);
        end
    end

    // Derotation phase, -((angle + 32) >> 6) modulo 1024
    logic [9:0]      phase_out;
    logic [3:1][9:0] theta_q;
    logic [3:0]      valid_q;

    assign phase_out = ~angle[15:6] + {9'd0, ~angle[5]};

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
        end else if (start) begin
            valid_q <= 4'b0001;
        end else begin
            for (int n = 1; n < 4; n++) begin
                if (rounding && cordic_index == 2'(n))
                    valid_q[n] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            theta_q <= '0;
            done <= 1'b0;
        end else begin
            for (int n = 1; n < 4; n++) begin
                if (rounding && cordic_index == 2'(n))
                    theta_q[n] <= phase_out;
            end
            done <= (rounding && cordic_index == last_symbol)
                 || (closing && pending_index == 2'd0 && last_symbol == 2'd0);
        end
    end

    assign theta = {theta_q, 10'd0};
    assign theta_valid = valid_q;

endmodule
