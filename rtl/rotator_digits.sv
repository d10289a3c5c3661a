// Radix-4 Booth digits of the three coefficients of a rotation, C, S - C and
// C + S, registered one cycle after cos and sin. A digit is {negative, one,
// two}; a negative zero digit is allowed and adds nothing.
module rotator_digits (
    input  logic               clk,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic [7:0][2:0]    cos_digits,
    output logic [8:0][2:0]    difference_digits,
    output logic [8:0][2:0]    total_digits
);

    // Digit of bits {b[2i+1], b[2i], b[2i-1]}
    function automatic logic [2:0] encode(input logic [2:0] bits);
        logic negative;
        logic one;
        logic two;
        negative = bits[2];
        one = bits[1] ^ bits[0];
        two = (bits == 3'b100) || (bits == 3'b011);
        return {negative, one, two};
    endfunction

    logic signed [16:0] difference;
    logic signed [16:0] total;
    logic [16:0]        cos_bits;
    logic [18:0]        difference_bits;
    logic [18:0]        total_bits;

    assign difference = 17'(sine) - 17'(cosine);
    assign total = 17'(cosine) + 17'(sine);
    assign cos_bits = {cosine, 1'b0};
    assign difference_bits = {difference[16], difference, 1'b0};
    assign total_bits = {total[16], total, 1'b0};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            cos_digits[i] <= encode(cos_bits[2*i +: 3]);
        end
        for (int i = 0; i < 9; i++) begin
            difference_digits[i] <= encode(difference_bits[2*i +: 3]);
            total_digits[i] <= encode(total_bits[2*i +: 3]);
        end
    end

endmodule
