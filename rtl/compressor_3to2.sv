// Row of full adders reducing three operands to a sum and a carry vector
module compressor_3to2 #(
    parameter int WIDTH = 18
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // carry[i] weighs 2^(i+1)
    assign sum = a ^ b ^ c;
    assign carry = (a & b) | (a & c) | (b & c);

endmodule
