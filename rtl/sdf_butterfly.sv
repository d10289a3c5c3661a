// Radix-2 butterfly with a delay-feedback line of selectable length.
//
// During the first half of each block the incoming samples fill the line and
// the line's head (the previous block's differences) leaves. During the
// second half the head and the incoming sample leave as their sum and their
// difference goes back into the line. The incoming sample can be turned by
// +j or -j first, which gives the trivial twiddle of a radix-2^2 stage.
module sdf_butterfly #(
    parameter int WIDTH = 16,
    parameter int LONG = 8,
    parameter int SHORT = 2
) (
    input  logic                    clk,
    input  logic                    long_mode,
    input  logic                    second_half,
    input  logic                    rotate,
    input  logic                    rotate_negative,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH:0]   out_re,
    output logic signed [WIDTH:0]   out_im
);

    // Odd stages of the line hold the complement. The kit's flops have only an
    // inverted output, so a chain of equal stages would need an inverter at
    // every stage, while alternating ones connect output to input directly.
    logic signed [WIDTH:0] line_re [LONG];
    logic signed [WIDTH:0] line_im [LONG];
    logic signed [WIDTH:0] head_re;
    logic signed [WIDTH:0] head_im;

    localparam logic [WIDTH:0] LONG_FLIP = ((LONG - 1) % 2 == 1) ? '1 : '0;
    localparam logic [WIDTH:0] SHORT_FLIP = ((SHORT - 1) % 2 == 1) ? '1 : '0;

    assign head_re = long_mode ? line_re[LONG-1] ^ LONG_FLIP : line_re[SHORT-1] ^ SHORT_FLIP;
    assign head_im = long_mode ? line_im[LONG-1] ^ LONG_FLIP : line_im[SHORT-1] ^ SHORT_FLIP;

    // Incoming operand: j x = (-x_im, x_re), -j x = (x_im, -x_re)
    logic signed [WIDTH-1:0] operand_re;
    logic signed [WIDTH-1:0] operand_im;
    logic                    negate_re;
    logic                    negate_im;

    assign operand_re = rotate ? in_im : in_re;
    assign operand_im = rotate ? in_re : in_im;
    assign negate_re = rotate & ~rotate_negative;
    assign negate_im = rotate & rotate_negative;

    // Sum and difference
    logic signed [WIDTH:0] plus_re;
    logic signed [WIDTH:0] minus_re;
    logic signed [WIDTH:0] plus_im;
    logic signed [WIDTH:0] minus_im;
    logic signed [WIDTH:0] sum_re;
    logic signed [WIDTH:0] sum_im;
    logic signed [WIDTH:0] difference_re;
    logic signed [WIDTH:0] difference_im;

    assign plus_re = head_re + (WIDTH+1)'(operand_re);
    assign minus_re = head_re - (WIDTH+1)'(operand_re);
    assign plus_im = head_im + (WIDTH+1)'(operand_im);
    assign minus_im = head_im - (WIDTH+1)'(operand_im);

    assign sum_re = negate_re ? minus_re : plus_re;
    assign difference_re = negate_re ? plus_re : minus_re;
    assign sum_im = negate_im ? minus_im : plus_im;
    assign difference_im = negate_im ? plus_im : minus_im;

    // Delay line
    always_ff @(posedge clk) begin
        line_re[0] <= second_half ? difference_re : (WIDTH+1)'(in_re);
        line_im[0] <= second_half ? difference_im : (WIDTH+1)'(in_im);
        for (int i = 1; i < LONG; i++) begin
            line_re[i] <= ~line_re[i-1];
            line_im[i] <= ~line_im[i-1];
        end
    end

    always_ff @(posedge clk) begin
        out_re <= second_half ? sum_re : head_re;
        out_im <= second_half ? sum_im : head_im;
    end

endmodule
