// Parallel-prefix carry-propagate adder with Ling carries.
//
// Each bit's propagate is factored out of its carry (Ling), so the prefix
// tree computes the pseudo carry H and each sum bit selects one of two
// precomputed values with it. The carry-in takes an extra position below
// bit 0. The first prefix level uses simplified valency-4 operators and the
// levels above are radix-2 Kogge-Stone, following "Exploration of High-Speed
// Modulo 2^n - 1 Adders", Sections II.C and III, for an integer adder.
module prefix_adder #(
    parameter int WIDTH = 18
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int POSITIONS = WIDTH + 1;
    localparam int UPPER_LEVELS = (POSITIONS <= 4) ? 0 : $clog2(POSITIONS) - 2;

    // Bit generate and propagate, carry-in at position 0
    logic [POSITIONS-1:0] generate_bit;
    logic [POSITIONS-1:0] propagate_bit;
    logic [WIDTH-1:0]     half_sum;

    assign generate_bit = {a & b, carry_in};
    assign propagate_bit = {a | b, carry_in};
    assign half_sum = a ^ b;

    // Zero below position 0
    logic [POSITIONS+2:0] generate_padded;
    logic [POSITIONS+3:0] propagate_padded;

    assign generate_padded = {generate_bit, 3'b000};
    assign propagate_padded = {propagate_bit, 4'b0000};

    // First level: valency-4 Ling groups
    logic [POSITIONS-1:0] group_generate [UPPER_LEVELS+1];
    logic [POSITIONS-1:0] group_propagate [UPPER_LEVELS+1];

    for (genvar m = 0; m < POSITIONS; m++) begin : g_first
        logic g0;
        logic g1;
        logic g2;
        logic g3;
        logic p1;
        logic p2;
        logic p3;
        logic p4;

        assign g0 = generate_padded[m+3];
        assign g1 = generate_padded[m+2];
        assign g2 = generate_padded[m+1];
        assign g3 = generate_padded[m];
        assign p1 = propagate_padded[m+3];
        assign p2 = propagate_padded[m+2];
        assign p3 = propagate_padded[m+1];
        assign p4 = propagate_padded[m];

        // g1 needs no propagate term because a generate implies its propagate
        assign group_generate[0][m] = g0 | g1 | (p1 & g2) | (p1 & p2 & g3);
        assign group_propagate[0][m] = p1 & p2 & p3 & p4;
    end

    // Upper levels: radix-2 over spans of 4, 8, 16 and so on
    for (genvar level = 1; level <= UPPER_LEVELS; level++) begin : g_level
        localparam int SPAN = 4 << (level - 1);

        for (genvar m = 0; m < POSITIONS; m++) begin : g_node
            if (m >= SPAN) begin : g_merge
                assign group_generate[level][m] = group_generate[level-1][m]
                    | (group_propagate[level-1][m] & group_generate[level-1][m-SPAN]);
                assign group_propagate[level][m] = group_propagate[level-1][m]
                    & group_propagate[level-1][m-SPAN];
            end else begin : g_pass
                assign group_generate[level][m] = group_generate[level-1][m];
                assign group_propagate[level][m] = group_propagate[level-1][m];
            end
        end
    end

    // Sum select on the pseudo carry
    logic [POSITIONS-1:0] pseudo_carry;

    assign pseudo_carry = group_generate[UPPER_LEVELS];

    for (genvar i = 0; i < WIDTH; i++) begin : g_sum
        assign sum[i] = pseudo_carry[i] ? (half_sum[i] ^ propagate_bit[i]) : half_sum[i];
    end

    assign carry_out = propagate_bit[POSITIONS-1] & pseudo_carry[POSITIONS-1];

endmodule
