// One step of a despread accumulator: total (or zero) plus two signed samples
module accumulate_pair #(
    parameter int WIDTH = 18
) (
    input  logic signed [WIDTH-1:0] total,
    input  logic                    hold,
    input  logic signed [15:0]      sample_0,
    input  logic                    negate_0,
    input  logic signed [15:0]      sample_1,
    input  logic                    negate_1,
    output logic signed [WIDTH-1:0] next
);

    logic [WIDTH-1:0] base;
    logic [WIDTH-1:0] term_0;
    logic [WIDTH-1:0] term_1;
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;

    // Hold or clear
    assign base = hold ? total : '0;

    // A negated sample is inverted here and gets its +1 below: sample 0 in the
    // free low bit of the carry vector, sample 1 as the adder's carry-in.
    assign term_0 = WIDTH'(sample_0) ^ {WIDTH{negate_0}};
    assign term_1 = WIDTH'(sample_1) ^ {WIDTH{negate_1}};

    compressor_3to2 #(
        .WIDTH (WIDTH)
    ) u_compress (
        .a     (base),
        .b     (term_0),
        .c     (term_1),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    prefix_adder #(
        .WIDTH (WIDTH)
    ) u_add (
        .a         (partial_sum),
        .b         ({partial_carry[WIDTH-2:0], negate_0}),
        .carry_in  (negate_1),
        .sum       (next),
        .carry_out ()
    );

endmodule
