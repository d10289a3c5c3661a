// Four-lane transform engine for the 32-point and the 16-point DFTs.
//
// Lane b takes the inputs 4a + b of a transform, one a per cycle. A 32-point
// transform runs a serial 8-point DFT over a on every lane (a in the order 0,
// 2, 4, 6, 1, 3, 5, 7), then W32^(bc) on lane b, then the 4-point DFT across
// the lanes, which gives the outputs c, c + 8, c + 16 and c + 24 in one cycle.
// In the 16-point mode the lanes carry four interleaved transforms, the
// serial part is a 4-point DFT with lines of 8 and 4, and the twiddle is
// W16^(bc). The kernel sign and the rescale travel with each sample, so
// transforms of either direction can follow each other without a gap.
module dft_engine (
    input  logic             clk,
    input  logic             start,
    input  logic             sixteen_point,
    input  logic             sigma_negative,
    input  logic [1:0]       scale,
    input  logic [3:0]       keep,
    input  logic [3:0][15:0] in_re,
    input  logic [3:0][15:0] in_im,
    output logic [3:0][15:0] out_re,
    output logic [3:0][15:0] out_im
);

    localparam int TAGS = 18;

    // Size flag as each stage sees it: the first butterfly takes it with the
    // sample, the second three cycles later, the spectrum select twelve and the
    // rescale fifteen. A 16-point pass may follow a 32-point one 3 cycles after
    // its last input, the other way round 11 cycles.
    logic       long_mode;
    logic [2:0] mode_second_line;
    logic [8:0] mode_select_line;
    logic [2:0] mode_tail_line;
    logic       mode_second;
    logic       mode_select;
    logic       mode_tail;

    assign long_mode = sixteen_point;
    assign mode_second = mode_second_line[2];
    assign mode_select = mode_select_line[8];
    assign mode_tail = mode_tail_line[2];

    always_ff @(posedge clk) begin
        mode_second_line <= {mode_second_line[1:0], long_mode};
        mode_select_line <= {mode_select_line[7:0], mode_second};
        mode_tail_line <= {mode_tail_line[1:0], mode_select};
    end

    // Kernel sign and rescale of the sample that entered k cycles ago
    logic [TAGS-1:0]      sigma_line;
    logic [TAGS-1:0][1:0] scale_line;

    always_ff @(posedge clk) begin
        sigma_line <= {sigma_line[TAGS-2:0], sigma_negative};
        scale_line <= {scale_line[TAGS-2:0], scale};
    end

    logic       sigma_second;
    logic       sigma_combine_next;
    logic       sigma_twiddle_next;
    logic       sigma_output;
    logic [1:0] scale_output;

    assign sigma_second = mode_second ? sigma_line[8] : sigma_line[2];
    assign sigma_combine_next = sigma_line[3];
    assign sigma_twiddle_next = mode_select_line[7] ? sigma_line[12] : sigma_line[10];
    assign sigma_output = mode_tail ? sigma_line[17] : sigma_line[15];
    assign scale_output = mode_tail ? scale_line[17] : scale_line[15];

    // Start of a pass as each stage sees it
    logic [12:0] start_line;

    always_ff @(posedge clk) begin
        start_line <= {start_line[11:0], start};
    end

    // Block position at each stage, counted from the pass start. The later
    // stages load theirs one cycle ahead, so their decodes start at a flop.
    logic [3:0] position;
    logic [3:0] count;
    logic [3:0] second_position;
    logic [2:0] combine_position;
    logic [2:0] combine_position_next;
    logic [3:0] twiddle_position;
    logic [3:0] twiddle_position_next;
    logic       second_restart;
    logic       combine_restart;
    logic       twiddle_restart;

    assign position = start ? 4'd0 : count;
    assign second_restart = mode_second_line[1] ? start_line[7] : start_line[1];
    assign combine_restart = start_line[3];
    assign combine_position_next = combine_restart ? 3'd0 : combine_position + 3'd1;
    assign twiddle_restart = mode_select_line[7] ? start_line[12] : start_line[10];
    assign twiddle_position_next = twiddle_restart ? 4'd0 : twiddle_position + 4'd1;

    always_ff @(posedge clk) begin
        count <= position + 4'd1;
        second_position <= second_restart ? 4'd0 : second_position + 4'd1;
        combine_position <= combine_position_next;
        twiddle_position <= twiddle_position_next;
    end

    logic first_half_select;
    logic second_half_select;
    logic second_rotate;

    assign first_half_select = long_mode ? position[3] : position[1];
    assign second_half_select = mode_second ? second_position[2] : second_position[0];
    assign second_rotate = mode_second ? (second_position[3] & second_position[2])
                                       : (second_position[1] & second_position[0]);

    // Twiddle step of the next cycle: 2c of the 4-point output in the 16-point
    // mode, else c of the 8-point output; both come in the order 0, 2, 1, 3
    logic       mode_select_next;
    logic [1:0] reversed_pair;
    logic [2:0] step;

    assign mode_select_next = mode_select_line[7];
    assign reversed_pair = mode_select_next ? {twiddle_position_next[2], twiddle_position_next[3]}
                                            : {twiddle_position_next[0], twiddle_position_next[1]};
    assign step = mode_select_next ? {reversed_pair, 1'b0} : {twiddle_position_next[2], reversed_pair};

    // Serial part of each lane
    logic signed [16:0] first_re [4];
    logic signed [16:0] first_im [4];
    logic signed [17:0] second_re [4];
    logic signed [17:0] second_im [4];
    logic signed [19:0] eight_re [4];
    logic signed [19:0] eight_im [4];
    logic signed [19:0] spectrum_re [4];
    logic signed [19:0] spectrum_im [4];

    for (genvar b = 0; b < 4; b++) begin : g_lane
        sdf_butterfly #(
            .WIDTH (16),
            .LONG  (8),
            .SHORT (2)
        ) u_first (
            .clk             (clk),
            .long_mode       (long_mode),
            .second_half     (first_half_select),
            .rotate          (1'b0),
            .rotate_negative (1'b0),
            .in_re           (in_re[b]),
            .in_im           (in_im[b]),
            .out_re          (first_re[b]),
            .out_im          (first_im[b])
        );

        sdf_butterfly #(
            .WIDTH (17),
            .LONG  (4),
            .SHORT (1)
        ) u_second (
            .clk             (clk),
            .long_mode       (mode_second),
            .second_half     (second_half_select),
            .rotate          (second_rotate),
            .rotate_negative (sigma_second),
            .in_re           (first_re[b]),
            .in_im           (first_im[b]),
            .out_re          (second_re[b]),
            .out_im          (second_im[b])
        );

        dft8_combine u_combine (
            .clk                 (clk),
            .next_sigma_negative (sigma_combine_next),
            .next_position       (combine_position_next),
            .in_re               (second_re[b]),
            .in_im               (second_im[b]),
            .out_re              (eight_re[b]),
            .out_im              (eight_im[b])
        );

        assign spectrum_re[b] = mode_select ? 20'(second_re[b]) : eight_re[b];
        assign spectrum_im[b] = mode_select ? 20'(second_im[b]) : eight_im[b];
    end

    logic signed [34:0] product_re [4];
    logic signed [34:0] product_im [4];

    // Lane 0 waits for the twiddles of the others and takes the rounding
    // constant of the rescale, which fits below or beside its factor of
    // 32768: 2^14, 2^18 or 2^19. Its second delay holds the complement, so
    // the two flops chain without inverters.
    logic signed [19:0] lane_zero_re [2];
    logic signed [19:0] lane_zero_im [2];
    logic signed [20:0] rounded_zero_re;
    logic signed [20:0] rounded_zero_im;
    logic               half_zero;
    logic [1:0]         scale_zero;

    assign scale_zero = mode_select ? scale_line[15] : scale_line[13];

    always_ff @(posedge clk) begin
        lane_zero_re[0] <= spectrum_re[0];
        lane_zero_im[0] <= spectrum_im[0];
        lane_zero_re[1] <= ~lane_zero_re[0];
        lane_zero_im[1] <= ~lane_zero_im[0];
        case (scale_zero)
            2'd1: begin
                rounded_zero_re <= 21'(~lane_zero_re[1]) + 21'sd8;
                rounded_zero_im <= 21'(~lane_zero_im[1]) + 21'sd8;
            end
            2'd2: begin
                rounded_zero_re <= 21'(~lane_zero_re[1]) + 21'sd16;
                rounded_zero_im <= 21'(~lane_zero_im[1]) + 21'sd16;
            end
            default: begin
                rounded_zero_re <= 21'(~lane_zero_re[1]);
                rounded_zero_im <= 21'(~lane_zero_im[1]);
            end
        endcase
        half_zero <= scale_zero == 2'd0;
    end

    assign product_re[0] = (35'(rounded_zero_re) <<< 15) | (35'(half_zero) <<< 14);
    assign product_im[0] = (35'(rounded_zero_im) <<< 15) | (35'(half_zero) <<< 14);

    // Twiddles on lanes 1 to 3
    for (genvar b = 1; b < 4; b++) begin : g_twiddle
        logic [4:0] turns;
        logic [4:0] signed_turns;
        logic [4:0] phase_turns;
        logic [9:0] phase;

        // Phase sigma 32 b step, loaded a cycle ahead; b = 2 only reaches even
        // multiples of 32
        assign turns = 5'(b) * 5'(step);
        assign signed_turns = sigma_twiddle_next ? 5'd0 - turns : turns;

        always_ff @(posedge clk) begin
            phase_turns <= signed_turns;
        end

        if (b == 2) begin : g_even
            assign phase = {phase_turns[4:1], 6'd0};
        end else begin : g_any
            assign phase = {phase_turns, 5'd0};
        end

        twiddle_multiplier #(
            .EVEN_PHASES (b == 2)
        ) u_twiddle (
            .clk    (clk),
            .phase  (phase),
            .in_re  (spectrum_re[b]),
            .in_im  (spectrum_im[b]),
            .out_re (product_re[b]),
            .out_im (product_im[b])
        );
    end

    // Four-point DFT across the lanes
    logic signed [36:0] v_re [4];
    logic signed [36:0] v_im [4];

    for (genvar b = 0; b < 4; b++) begin : g_wide
        assign v_re[b] = 37'(product_re[b]);
        assign v_im[b] = 37'(product_im[b]);
    end

    logic signed [36:0] sum_re [4];
    logic signed [36:0] sum_im [4];

    always_ff @(posedge clk) begin
        sum_re[0] <= v_re[0] + v_re[1] + v_re[2] + v_re[3];
        sum_im[0] <= v_im[0] + v_im[1] + v_im[2] + v_im[3];
        sum_re[1] <= v_re[0] - v_im[1] - v_re[2] + v_im[3];
        sum_im[1] <= v_im[0] + v_re[1] - v_im[2] - v_re[3];
        sum_re[2] <= v_re[0] - v_re[1] + v_re[2] - v_re[3];
        sum_im[2] <= v_im[0] - v_im[1] + v_im[2] - v_im[3];
        sum_re[3] <= v_re[0] + v_im[1] - v_re[2] - v_im[3];
        sum_im[3] <= v_im[0] - v_re[1] - v_im[2] + v_re[3];
    end

    // Rescale, saturate, window; the forward kernel exchanges outputs 1 and 3
    logic [15:0] limited_re [4];
    logic [15:0] limited_im [4];

    for (genvar d = 0; d < 4; d++) begin : g_limit
        assign limited_re[d] = saturate(sum_re[d], scale_output);
        assign limited_im[d] = saturate(sum_im[d], scale_output);
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            int source;
            source = (sigma_output && d[0]) ? 4 - d : d;
            out_re[d] <= keep[d] ? limited_re[source] : 16'd0;
            out_im[d] <= keep[d] ? limited_im[source] : 16'd0;
        end
    end

    function automatic logic [15:0] saturate(input logic signed [36:0] value, input logic [1:0] shift);
        logic signed [21:0] shifted;
        case (shift)
            2'd1: shifted = {{4{value[36]}}, value[36:19]};
            2'd2: shifted = {{5{value[36]}}, value[36:20]};
            default: shifted = value[36:15];
        endcase
        if (shifted > 22'sd32767) begin
            return 16'h7fff;
        end
        if (shifted < -22'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

endmodule
