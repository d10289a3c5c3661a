// Last radix-2 step of the 8-point transform on one serial lane.
//
// The lane brings the 4-point transform P of the even inputs and then Q of the
// odd inputs, each in the order 0, 2, 1, 3. The odd outputs take Q times
// (cr + j ci) and then times 23170 with one rounding at bit 15; output c + 4
// takes the negated product, whose floor differs by one at a tie. The line of
// four holds P and then the outputs c + 4, which leave while the next P
// arrives.
module dft8_combine (
    input  logic               clk,
    input  logic               next_sigma_negative,
    input  logic [2:0]         next_position,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,
    output logic signed [19:0] out_re,
    output logic signed [19:0] out_im
);

    // Point decode, registered from the position of the next cycle
    logic next_odd_half;
    logic next_odd_point;
    logic next_quarter_point;
    logic next_three_point;
    logic odd_half;
    logic odd_point;
    logic quarter_point;
    logic negate_first_re;
    logic negate_first_im;
    logic negate_second_re;
    logic negate_second_im;

    assign next_odd_half = next_position[2];
    assign next_odd_point = next_odd_half & next_position[1];
    assign next_quarter_point = next_odd_half & (next_position[1:0] == 2'd1);
    assign next_three_point = next_odd_half & (next_position[1:0] == 2'd3);

    always_ff @(posedge clk) begin
        odd_half <= next_odd_half;
        odd_point <= next_odd_point;
        quarter_point <= next_quarter_point;
        negate_first_re <= (next_quarter_point & ~next_sigma_negative) | next_three_point;
        negate_first_im <= (next_quarter_point & next_sigma_negative) | next_three_point;
        negate_second_re <= next_odd_point & ~next_sigma_negative;
        negate_second_im <= next_odd_point & next_sigma_negative;
    end

    // Stage 1: Q times the eighth-turn sign pair, or times (sigma j)^(c/2)
    logic signed [18:0] first_re;
    logic signed [18:0] first_im;
    logic signed [18:0] second_re;
    logic signed [18:0] second_im;

    assign first_re = 19'(quarter_point ? in_im : in_re);
    assign first_im = 19'(quarter_point ? in_re : in_im);
    assign second_re = odd_point ? 19'(in_im) : 19'sd0;
    assign second_im = odd_point ? 19'(in_re) : 19'sd0;

    logic signed [18:0] eighth_re;
    logic signed [18:0] eighth_im;
    logic               odd_point_1;
    logic               odd_half_1;

    always_ff @(posedge clk) begin
        eighth_re <= (first_re ^ {19{negate_first_re}}) + 19'(negate_first_re)
                   + (second_re ^ {19{negate_second_re}}) + 19'(negate_second_re);
        eighth_im <= (first_im ^ {19{negate_first_im}}) + 19'(negate_first_im)
                   + (second_im ^ {19{negate_second_im}}) + 19'(negate_second_im);
        odd_point_1 <= odd_point;
        odd_half_1 <= odd_half;
    end

    // Stage 2: odd points take floor((23170 x + 2^14) / 2^15) with
    // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1; a tie at 2^14 below the
    // rounding point happens exactly where x mod 2^14 is 2^13
    logic signed [34:0] product_re;
    logic signed [34:0] product_im;
    logic signed [18:0] rounded_re;
    logic signed [18:0] rounded_im;
    logic               tie_re;
    logic               tie_im;
    logic               odd_half_2;

    assign product_re = times_sqrt_half(eighth_re);
    assign product_im = times_sqrt_half(eighth_im);

    always_ff @(posedge clk) begin
        rounded_re <= odd_point_1 ? product_re[33:15] : eighth_re;
        rounded_im <= odd_point_1 ? product_im[33:15] : eighth_im;
        tie_re <= odd_point_1 && eighth_re[13:0] == 14'h2000;
        tie_im <= odd_point_1 && eighth_im[13:0] == 14'h2000;
        odd_half_2 <= odd_half_1;
    end

    function automatic logic signed [34:0] times_sqrt_half(input logic signed [18:0] value);
        logic signed [34:0] wide;
        wide = 35'(value);
        return (wide <<< 14) + (wide <<< 12) + (wide <<< 11) + (wide <<< 9) + (wide <<< 7) + (wide <<< 1)
             + 35'sd16384;
    endfunction

    // Stage 3: butterfly with the line of four, whose odd stages hold the
    // complement so that the flops chain without inverters
    logic signed [19:0] line_re [4];
    logic signed [19:0] line_im [4];
    logic signed [19:0] head_re;
    logic signed [19:0] head_im;
    logic signed [19:0] upper_re;
    logic signed [19:0] upper_im;
    logic signed [19:0] lower_re;
    logic signed [19:0] lower_im;

    // Output c takes floor((K + 2^14) / 2^15); output c + 4 takes
    // floor((2^14 - K) / 2^15), which is one more where K mod 2^15 is 2^14
    assign head_re = ~line_re[3];
    assign head_im = ~line_im[3];
    assign upper_re = head_re + 20'(rounded_re);
    assign upper_im = head_im + 20'(rounded_im);
    assign lower_re = head_re - 20'(rounded_re) + 20'(tie_re);
    assign lower_im = head_im - 20'(rounded_im) + 20'(tie_im);

    always_ff @(posedge clk) begin
        line_re[0] <= odd_half_2 ? lower_re : 20'(rounded_re);
        line_im[0] <= odd_half_2 ? lower_im : 20'(rounded_im);
        for (int i = 1; i < 4; i++) begin
            line_re[i] <= ~line_re[i-1];
            line_im[i] <= ~line_im[i-1];
        end
    end

    always_ff @(posedge clk) begin
        out_re <= odd_half_2 ? upper_re : head_re;
        out_im <= odd_half_2 ? upper_im : head_im;
    end

endmodule
