// Exact product of a complex sample and a transform twiddle factor.
//
// The phase is a multiple of 32. Stage one turns the sample by the phase's
// quadrant and, past 45 degrees within it, conjugates it, so that the core
// multiplies by the table's cos + j sin at 0, 32, 64, 96 or 128 (0 being the
// exact 32768) and the outputs swap back. The core forms sin (p - q) +
// (cos - sin) p and sin (p - q) + (cos + sin) q from rows of shifted
// operands, whose shifts stage one decodes; stage two forms the three
// products and stage three their sums. With EVEN_PHASES the phase is an
// even multiple of 32, so only octants 0, 2 and 4 have rows.
module twiddle_multiplier #(
    parameter bit EVEN_PHASES = 1'b0
) (
    input  logic               clk,
    input  logic [9:0]         phase,
    input  logic signed [19:0] in_re,
    input  logic signed [19:0] in_im,
    output logic signed [34:0] out_re,
    output logic signed [34:0] out_im
);

    // Stage 1: quadrant turn, fold onto the first octant
    logic [1:0] quadrant;
    logic [7:0] offset;
    logic       mirror;
    logic [7:0] angle;
    logic [2:0] octant;

    assign quadrant = phase[9:8];
    assign offset = phase[7:0];
    assign mirror = offset > 8'd128;
    assign angle = mirror ? 8'd0 - offset : offset;
    assign octant = angle[7:5];

    // j^q x: the real part is +-x_re or +-x_im, and so is the imaginary part
    logic signed [19:0] real_source;
    logic signed [19:0] imag_source;
    logic               negate_real;
    logic               negate_imag;
    logic               keep_imag;

    assign real_source = quadrant[0] ? in_im : in_re;
    assign imag_source = quadrant[0] ? in_re : in_im;
    assign negate_real = quadrant == 2'd1 || quadrant == 2'd2;
    assign negate_imag = quadrant[1] ^ mirror;
    assign keep_imag = ~negate_imag;

    logic signed [19:0] real_1;
    logic signed [19:0] imag_1;
    logic signed [20:0] difference_1;
    logic               mirror_1;

    always_ff @(posedge clk) begin
        real_1 <= (real_source ^ {20{negate_real}}) + 20'(negate_real);
        imag_1 <= (imag_source ^ {20{negate_imag}}) + 20'(negate_imag);
        difference_1 <= (21'(real_source) ^ {21{negate_real}}) + 21'(negate_real)
                      + (21'(imag_source) ^ {21{keep_imag}}) + 21'(keep_imag);
        mirror_1 <= mirror;
    end

    // Rows
    logic signed [34:0] difference_wide;
    logic signed [34:0] real_wide;
    logic signed [34:0] imag_wide;

    assign difference_wide = 35'(difference_1);
    assign real_wide = 35'(real_1);
    assign imag_wide = 35'(imag_1);

    logic signed [34:0] beta_plus [3];
    logic signed [34:0] beta_minus [3];
    logic signed [34:0] gamma_plus [5];
    logic signed [34:0] gamma_minus [1];
    logic signed [34:0] delta_plus [6];
    logic signed [34:0] delta_minus [1];

    if (EVEN_PHASES) begin : g_even
        // Octants 0, 2 and 4 only
        logic octant_zero_1;
        logic octant_two_1;
        logic octant_four_1;
        logic octant_turned_1;

        always_ff @(posedge clk) begin
            octant_zero_1 <= octant == 3'd0;
            octant_two_1 <= octant == 3'd2;
            octant_four_1 <= octant == 3'd4;
            octant_turned_1 <= octant != 3'd0;
        end

        assign beta_plus[0] = pick(octant_four_1, difference_wide <<< 1)
                            | pick(octant_two_1, difference_wide <<< 2);
        assign beta_plus[1] = pick(octant_two_1, difference_wide <<< 8)
                            | pick(octant_four_1, difference_wide <<< 13);
        assign beta_plus[2] = pick(octant_turned_1, difference_wide <<< 14);
        assign beta_minus[0] = pick(octant_two_1, difference_wide <<< 0)
                             | pick(octant_four_1, difference_wide <<< 7);
        assign beta_minus[1] = pick(octant_two_1, difference_wide <<< 3)
                             | pick(octant_four_1, difference_wide <<< 8);
        assign beta_minus[2] = pick(octant_four_1, difference_wide <<< 10)
                             | pick(octant_two_1, difference_wide <<< 12);
        assign gamma_plus[0] = pick(octant_two_1, real_wide <<< 3);
        assign gamma_plus[1] = pick(octant_two_1, real_wide <<< 6);
        assign gamma_plus[2] = pick(octant_two_1, real_wide <<< 8);
        assign gamma_plus[3] = pick(octant_two_1, real_wide <<< 10);
        assign gamma_plus[4] = pick(octant_two_1, real_wide <<< 14)
                             | pick(octant_zero_1, real_wide <<< 15);
        assign gamma_minus[0] = pick(octant_two_1, real_wide <<< 1);
        assign delta_plus[0] = pick(octant_four_1, imag_wide <<< 2)
                             | pick(octant_two_1, imag_wide <<< 6);
        assign delta_plus[1] = pick(octant_turned_1, imag_wide <<< 8);
        assign delta_plus[2] = pick(octant_two_1, imag_wide <<< 9)
                             | pick(octant_four_1, imag_wide <<< 10);
        assign delta_plus[3] = pick(octant_two_1, imag_wide <<< 10)
                             | pick(octant_four_1, imag_wide <<< 12);
        assign delta_plus[4] = pick(octant_turned_1, imag_wide <<< 13);
        assign delta_plus[5] = imag_wide <<< 15;
        assign delta_minus[0] = pick(octant_two_1, imag_wide <<< 2);
    end else begin : g_any
        // Row shifts of sin (beta), cos - sin (gamma) and cos + sin (delta) for
        // r = 0, 32, 64, 96 and 128 (octant 0 to 4)
        logic [2:0] beta_plus_pick_0;
        logic [2:0] beta_plus_pick_1;
        logic [1:0] beta_plus_pick_2;
        logic [2:0] beta_minus_pick_0;
        logic [1:0] beta_minus_pick_1;
        logic [2:0] beta_minus_pick_2;
        logic [1:0] gamma_plus_pick_0;
        logic [1:0] gamma_plus_pick_1;
        logic [2:0] gamma_plus_pick_2;
        logic       gamma_plus_pick_3;
        logic [2:0] gamma_plus_pick_4;
        logic [2:0] gamma_minus_pick_0;
        logic [3:0] delta_plus_pick_0;
        logic [1:0] delta_plus_pick_1;
        logic [1:0] delta_plus_pick_2;
        logic [1:0] delta_plus_pick_3;
        logic [1:0] delta_plus_pick_4;
        logic [1:0] delta_minus_pick_0;

        always_ff @(posedge clk) begin
            beta_plus_pick_0 <= {octant == 3'd3, octant == 3'd2, octant == 3'd1 || octant == 3'd4};
            beta_plus_pick_1 <= {octant == 3'd4, octant == 3'd3, octant == 3'd1 || octant == 3'd2};
            beta_plus_pick_2 <= {octant == 3'd2 || octant == 3'd3 || octant == 3'd4, octant == 3'd1};
            beta_minus_pick_0 <= {octant == 3'd4, octant == 3'd3, octant == 3'd1 || octant == 3'd2};
            beta_minus_pick_1 <= {octant == 3'd3 || octant == 3'd4, octant == 3'd1 || octant == 3'd2};
            beta_minus_pick_2 <= {octant == 3'd2, octant == 3'd1 || octant == 3'd3, octant == 3'd4};
            gamma_plus_pick_0 <= {octant == 3'd2, octant == 3'd3};
            gamma_plus_pick_1 <= {octant == 3'd2, octant == 3'd1 || octant == 3'd3};
            gamma_plus_pick_2 <= {octant == 3'd2, octant == 3'd1, octant == 3'd3};
            gamma_plus_pick_3 <= octant == 3'd1 || octant == 3'd2 || octant == 3'd3;
            gamma_plus_pick_4 <= {octant == 3'd0 || octant == 3'd1, octant == 3'd2, octant == 3'd3};
            gamma_minus_pick_0 <= {octant == 3'd1, octant == 3'd3, octant == 3'd2};
            delta_plus_pick_0 <= {octant == 3'd2, octant == 3'd4, octant == 3'd1, octant == 3'd3};
            delta_plus_pick_1 <= {octant == 3'd1 || octant == 3'd2 || octant == 3'd4, octant == 3'd3};
            delta_plus_pick_2 <= {octant == 3'd4, octant == 3'd1 || octant == 3'd2 || octant == 3'd3};
            delta_plus_pick_3 <= {octant == 3'd3 || octant == 3'd4, octant == 3'd1 || octant == 3'd2};
            delta_plus_pick_4 <= {octant == 3'd2 || octant == 3'd3 || octant == 3'd4, octant == 3'd1};
            delta_minus_pick_0 <= {octant == 3'd1 || octant == 3'd3, octant == 3'd2};
        end

        assign beta_plus[0] = pick(beta_plus_pick_0[0], difference_wide <<< 1)
                             | pick(beta_plus_pick_0[1], difference_wide <<< 2)
                             | pick(beta_plus_pick_0[2], difference_wide <<< 5);
        assign beta_plus[1] = pick(beta_plus_pick_1[0], difference_wide <<< 8)
                             | pick(beta_plus_pick_1[1], difference_wide <<< 12)
                             | pick(beta_plus_pick_1[2], difference_wide <<< 13);
        assign beta_plus[2] = pick(beta_plus_pick_2[0], difference_wide <<< 13)
                             | pick(beta_plus_pick_2[1], difference_wide <<< 14);
        assign beta_minus[0] = pick(beta_minus_pick_0[0], difference_wide <<< 0)
                             | pick(beta_minus_pick_0[1], difference_wide <<< 2)
                             | pick(beta_minus_pick_0[2], difference_wide <<< 7);
        assign beta_minus[1] = pick(beta_minus_pick_1[0], difference_wide <<< 3)
                             | pick(beta_minus_pick_1[1], difference_wide <<< 8);
        assign beta_minus[2] = pick(beta_minus_pick_2[0], difference_wide <<< 10)
                             | pick(beta_minus_pick_2[1], difference_wide <<< 11)
                             | pick(beta_minus_pick_2[2], difference_wide <<< 12);
        assign gamma_plus[0] = pick(gamma_plus_pick_0[0], real_wide <<< 0)
                             | pick(gamma_plus_pick_0[1], real_wide <<< 3);
        assign gamma_plus[1] = pick(gamma_plus_pick_1[0], real_wide <<< 4)
                             | pick(gamma_plus_pick_1[1], real_wide <<< 6);
        assign gamma_plus[2] = pick(gamma_plus_pick_2[0], real_wide <<< 6)
                             | pick(gamma_plus_pick_2[1], real_wide <<< 7)
                             | pick(gamma_plus_pick_2[2], real_wide <<< 8);
        assign gamma_plus[3] = pick(gamma_plus_pick_3, real_wide <<< 10);
        assign gamma_plus[4] = pick(gamma_plus_pick_4[0], real_wide <<< 13)
                             | pick(gamma_plus_pick_4[1], real_wide <<< 14)
                             | pick(gamma_plus_pick_4[2], real_wide <<< 15);
        assign gamma_minus[0] = pick(gamma_minus_pick_0[0], real_wide <<< 1)
                             | pick(gamma_minus_pick_0[1], real_wide <<< 8)
                             | pick(gamma_minus_pick_0[2], real_wide <<< 13);
        assign delta_plus[0] = pick(delta_plus_pick_0[0], imag_wide <<< 0)
                             | pick(delta_plus_pick_0[1], imag_wide <<< 1)
                             | pick(delta_plus_pick_0[2], imag_wide <<< 2)
                             | pick(delta_plus_pick_0[3], imag_wide <<< 6);
        assign delta_plus[1] = pick(delta_plus_pick_1[0], imag_wide <<< 3)
                             | pick(delta_plus_pick_1[1], imag_wide <<< 8);
        assign delta_plus[2] = pick(delta_plus_pick_2[0], imag_wide <<< 9)
                             | pick(delta_plus_pick_2[1], imag_wide <<< 10);
        assign delta_plus[3] = pick(delta_plus_pick_3[0], imag_wide <<< 10)
                             | pick(delta_plus_pick_3[1], imag_wide <<< 12);
        assign delta_plus[4] = pick(delta_plus_pick_4[0], imag_wide <<< 12)
                             | pick(delta_plus_pick_4[1], imag_wide <<< 13);
        assign delta_plus[5] = imag_wide <<< 15;
        assign delta_minus[0] = pick(delta_minus_pick_0[0], imag_wide <<< 2)
                             | pick(delta_minus_pick_0[1], imag_wide <<< 7);
    end

    // Stage 2: the three products
    logic signed [34:0] sine_product_2;
    logic signed [34:0] real_product_2;
    logic signed [34:0] imag_product_2;
    logic               mirror_2;

    always_ff @(posedge clk) begin
        sine_product_2 <= beta_plus[0] + beta_plus[1] + beta_plus[2]
                        - beta_minus[0] - beta_minus[1] - beta_minus[2];
        real_product_2 <= gamma_plus[0] + gamma_plus[1] + gamma_plus[2] + gamma_plus[3] + gamma_plus[4]
                        - gamma_minus[0];
        imag_product_2 <= delta_plus[0] + delta_plus[1] + delta_plus[2] + delta_plus[3] + delta_plus[4]
                        + delta_plus[5] - delta_minus[0];
        mirror_2 <= mirror_1;
    end

    // Stage 3: sums and the swap back
    logic signed [34:0] core_real;
    logic signed [34:0] core_imag;

    assign core_real = sine_product_2 + real_product_2;
    assign core_imag = sine_product_2 + imag_product_2;

    always_ff @(posedge clk) begin
        out_re <= mirror_2 ? core_imag : core_real;
        out_im <= mirror_2 ? core_real : core_imag;
    end

    function automatic logic signed [34:0] pick(input logic select, input logic signed [34:0] value);
        return select ? value : 35'sd0;
    endfunction

endmodule
