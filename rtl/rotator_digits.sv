// Radix-4 digits of the three coefficients of a rotation, one cycle after
// cos and sin. Digits 0 to 7 belong to C, 8 to 16 to S - C and 17 to 25 to
// C + S, each digit as {negative, two, one}.
module rotator_digits (
    input  logic               clk,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic [25:0][2:0]   digits
);

    // Digit of bits {b[2i+1], b[2i], b[2i-1]}
    function automatic logic [2:0] encode(input logic [2:0] bits);
        logic negative;
        logic two;
        logic one;
        negative = bits[2];
        one = bits[1] ^ bits[0];
        two = (bits == 3'b100) || (bits == 3'b011);
        return {negative, two, one};
    endfunction

    logic signed [16:0] difference;
    logic signed [16:0] total;
    logic [16:0]        bits_c;
    logic [18:0]        bits_d;
    logic [18:0]        bits_e;

    assign difference = 17'(sine) - 17'(cosine);
    assign total = 17'(cosine) + 17'(sine);
    assign bits_c = {cosine, 1'b0};
    assign bits_d = {difference[16], difference, 1'b0};
    assign bits_e = {total[16], total, 1'b0};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            digits[i] <= encode(bits_c[2*i +: 3]);
        end
        for (int i = 0; i < 9; i++) begin
            digits[8+i] <= encode(bits_d[2*i +: 3]);
            digits[17+i] <= encode(bits_e[2*i +: 3]);
        end
    end

endmodule
