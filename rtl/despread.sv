// Despread and cyclic-shift removal over the four buffer macros.
//
// Each word address is read from every used macro in one cycle and the next
// cycle is left for a write. Eight derotators take symbols 0 and 1 of the two
// tones and chains in the first cycle and symbols 2 and 3 in the second, and
// sixteen accumulators add two signed samples a cycle into their own
// register. Eight ramp rotators then remove each stream's cyclic shift and
// rescale by 1/LTF count, pilot tones are filled from their neighbours, and
// each 4-tone group is written back in place in the stream layout.
module despread (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic [2:0]        ltf_count,
    input  logic [3:0][9:0]   theta,
    input  logic [3:0][9:0]   csd,
    output logic [3:0]        mem_ce,
    output logic [3:0]        mem_we,
    output logic [3:0][7:0]   mem_addr,
    output logic [3:0][127:0] mem_wdata,
    input  logic [3:0][127:0] mem_rdata,
    output logic              done
);

    localparam int ROM_LATENCY = 2;
    localparam int ROTATOR_LATENCY = 4;
    localparam int ACC_WIDTH = 19;

    // Schedule in cycles after start. Reads go out on even counts and writes
    // on odd counts, so the write load must fall on an even count.
    localparam int COEF_LOAD = ROM_LATENCY;
    localparam int READ_FIRST = 2;
    localparam int DEROTATE_FIRST = READ_FIRST + 2;
    localparam int RAMP_FIRST = DEROTATE_FIRST + ROTATOR_LATENCY + 2;
    localparam int RAMP_PHASE_ZERO = RAMP_FIRST - ROM_LATENCY;
    localparam int FILL_FIRST = RAMP_FIRST + ROTATOR_LATENCY + 1;
    localparam int WRITE_LOAD_FIRST = FILL_FIRST + 3;
    localparam int READ_LOAD_LAST = READ_FIRST + 2 * 255 - 1;
    localparam int WRITE_LOAD_LAST = WRITE_LOAD_FIRST + 2 * 255;
    localparam int LAST_COUNT = WRITE_LOAD_LAST + 1;

    // P matrix signs, bit n set where P[s][n] = -1
    localparam logic [3:0] NEGATE [4] = '{4'b0010, 4'b0100, 4'b1000, 4'b0001};

    // Pilot tones on the 2x grid
    function automatic logic is_pilot(input logic [8:0] tone);
        case (tone)
            9'd12, 9'd46, 9'd79, 9'd113, 9'd133, 9'd167, 9'd200, 9'd234,
            9'd278, 9'd312, 9'd345, 9'd379, 9'd399, 9'd433, 9'd466, 9'd500: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Control
    logic       busy;
    logic [9:0] count;
    logic [9:0] count_next;
    logic       launch;
    logic [3:0] used;
    logic [1:0] scale_shift;
    logic       odd;

    assign launch = start && !busy;
    assign count_next = launch ? 10'd0 : (busy ? count + 10'd1 : count);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            count <= '0;
            done <= 1'b0;
        end else begin
            count <= count_next;
            done <= busy && count == 10'(LAST_COUNT);
            if (launch) begin
                busy <= 1'b1;
            end else if (count == 10'(LAST_COUNT)) begin
                busy <= 1'b0;
            end
        end
    end

    // Configuration, taken with start
    logic [3:0][9:0] step;

    always_ff @(posedge clk) begin
        if (launch) begin
            for (int n = 0; n < 4; n++) begin
                used[n] <= 3'(n) < ltf_count;
            end
            scale_shift <= {ltf_count[2], ltf_count[1]};
            step <= csd;
        end
    end

    assign odd = count[0];

    // Copies of the cycle parity, one for each group of readers, so that no
    // select reaches its rotator inputs or accumulators through a deep buffer
    // tree. Synthesis must keep these registers apart.
    logic [1:0]       coef_odd;
    logic [7:0]       sample_odd;
    logic [7:0]       ramp_odd;
    logic             hold_total [4][2][2][2];
    logic             negate_0 [4][2][2][2];
    logic             negate_1 [4][2][2][2];

    always_ff @(posedge clk) begin
        coef_odd <= {2{count_next[0]}};
        sample_odd <= {8{count_next[0]}};
        ramp_odd <= {8{count_next[0]}};
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 2; t++) begin
                for (int c = 0; c < 2; c++) begin
                    for (int part = 0; part < 2; part++) begin
                        hold_total[s][t][c][part] <= count_next[0];
                        negate_0[s][t][c][part] <= count_next[0] ? NEGATE[s][2] : NEGATE[s][0];
                        negate_1[s][t][c][part] <= count_next[0] ? NEGATE[s][3] : NEGATE[s][1];
                    end
                end
            end
        end
    end

    // Buffer port
    logic       read_load;
    logic       write_load;
    logic [7:0] read_address;
    logic [7:0] write_address;

    assign read_load = busy && odd && count <= 10'(READ_LOAD_LAST);
    assign write_load = busy && !odd && count >= 10'(WRITE_LOAD_FIRST) && count <= 10'(WRITE_LOAD_LAST);
    assign read_address = count[8:1];
    assign write_address = 8'(count[9:1] - 10'(WRITE_LOAD_FIRST / 2));

    always_ff @(posedge clk) begin
        if (rst) begin
            mem_ce <= '0;
            mem_we <= '0;
        end else begin
            mem_ce <= (read_load || write_load) ? used : 4'b0000;
            mem_we <= write_load ? used : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            mem_addr[n] <= read_load ? read_address : write_address;
        end
    end

    // Read words, macro outputs straight into registers. Symbols 2 and 3 wait
    // one more cycle for the derotators.
    logic [3:0][127:0] read_word;
    logic [1:0][127:0] late_word;

    always_ff @(posedge clk) begin
        read_word <= mem_rdata;
        late_word <= read_word[3:2];
    end

    // Phase tables: derotation phases first, then the tone ramps
    logic [3:0][9:0]          rom_phase;
    logic signed [15:0]       rom_cos [4];
    logic signed [15:0]       rom_sin [4];
    logic signed [15:0]       derotate_cos [4];
    logic signed [15:0]       derotate_sin [4];

    for (genvar s = 0; s < 4; s++) begin : g_rom
        always_ff @(posedge clk) begin
            if (launch) begin
                rom_phase[s] <= theta[s];
            end else if (count == 10'(RAMP_PHASE_ZERO - 1)) begin
                rom_phase[s] <= '0;
            end else begin
                rom_phase[s] <= rom_phase[s] + step[s];
            end
        end

        phase_rom u_rom (
            .clk    (clk),
            .phase  (rom_phase[s]),
            .cosine (rom_cos[s]),
            .sine   (rom_sin[s])
        );

        always_ff @(posedge clk) begin
            if (busy && count == 10'(COEF_LOAD)) begin
                derotate_cos[s] <= rom_cos[s];
                derotate_sin[s] <= rom_sin[s];
            end
        end
    end

    // Derotators: slot l takes symbol l on even counts and l + 2 on odd ones
    logic signed [15:0] derotated_i [2][2][2];
    logic signed [15:0] derotated_q [2][2][2];

    for (genvar l = 0; l < 2; l++) begin : g_slot
        logic signed [15:0] slot_cos;
        logic signed [15:0] slot_sin;

        assign slot_cos = coef_odd[l] ? derotate_cos[l+2] : derotate_cos[l];
        assign slot_sin = coef_odd[l] ? derotate_sin[l+2] : derotate_sin[l];

        for (genvar t = 0; t < 2; t++) begin : g_tone
            for (genvar c = 0; c < 2; c++) begin : g_chain
                logic               select;
                logic               symbol_used;
                logic [31:0]        sample;
                logic signed [15:0] sample_i;
                logic signed [15:0] sample_q;

                assign select = sample_odd[4*l+2*t+c];
                assign symbol_used = select ? used[l+2] : used[l];
                assign sample = select ? late_word[l][64*t+32*c +: 32] : read_word[l][64*t+32*c +: 32];
                assign sample_i = symbol_used ? sample[15:0] : 16'sd0;
                assign sample_q = symbol_used ? sample[31:16] : 16'sd0;

                complex_rotator #(
                    .WIDTH (16),
                    .SHIFT (15)
                ) u_derotator (
                    .clk         (clk),
                    .rst         (rst),
                    .in_valid    (1'b0),
                    .in_i        (sample_i),
                    .in_q        (sample_q),
                    .cosine      (slot_cos),
                    .sine        (slot_sin),
                    .extra_shift (2'd0),
                    .out_valid   (),
                    .out_i       (derotated_i[l][t][c]),
                    .out_q       (derotated_q[l][t][c])
                );
            end
        end
    end

    // Accumulators: clear on even counts, add two samples every cycle
    logic signed [ACC_WIDTH-1:0] acc_i [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_q [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_next_i [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_next_q [4][2][2];

    for (genvar s = 0; s < 4; s++) begin : g_stream
        for (genvar t = 0; t < 2; t++) begin : g_tone
            for (genvar c = 0; c < 2; c++) begin : g_chain
                accumulate_pair #(
                    .WIDTH (ACC_WIDTH)
                ) u_real (
                    .total    (acc_i[s][t][c]),
                    .hold     (hold_total[s][t][c][0]),
                    .sample_0 (derotated_i[0][t][c]),
                    .negate_0 (negate_0[s][t][c][0]),
                    .sample_1 (derotated_i[1][t][c]),
                    .negate_1 (negate_1[s][t][c][0]),
                    .next     (acc_next_i[s][t][c])
                );

                accumulate_pair #(
                    .WIDTH (ACC_WIDTH)
                ) u_imag (
                    .total    (acc_q[s][t][c]),
                    .hold     (hold_total[s][t][c][1]),
                    .sample_0 (derotated_q[0][t][c]),
                    .negate_0 (negate_0[s][t][c][1]),
                    .sample_1 (derotated_q[1][t][c]),
                    .negate_1 (negate_1[s][t][c][1]),
                    .next     (acc_next_q[s][t][c])
                );
            end
        end
    end

    always_ff @(posedge clk) begin
        acc_i <= acc_next_i;
        acc_q <= acc_next_q;
    end

    // Ramp rotators: tone 2a from the accumulator, tone 2a + 1 a cycle later
    logic signed [ACC_WIDTH-1:0] ramp_hold_i [4][2];
    logic signed [ACC_WIDTH-1:0] ramp_hold_q [4][2];
    logic signed [15:0]          ramp_i [4][2];
    logic signed [15:0]          ramp_q [4][2];

    for (genvar s = 0; s < 4; s++) begin : g_ramp
        for (genvar c = 0; c < 2; c++) begin : g_chain
            logic signed [ACC_WIDTH-1:0] ramp_in_i;
            logic signed [ACC_WIDTH-1:0] ramp_in_q;

            always_ff @(posedge clk) begin
                ramp_hold_i[s][c] <= acc_i[s][1][c];
                ramp_hold_q[s][c] <= acc_q[s][1][c];
            end

            assign ramp_in_i = ramp_odd[2*s+c] ? ramp_hold_i[s][c] : acc_i[s][0][c];
            assign ramp_in_q = ramp_odd[2*s+c] ? ramp_hold_q[s][c] : acc_q[s][0][c];

            complex_rotator #(
                .WIDTH (ACC_WIDTH),
                .SHIFT (15)
            ) u_ramp (
                .clk         (clk),
                .rst         (rst),
                .in_valid    (1'b0),
                .in_i        (ramp_in_i),
                .in_q        (ramp_in_q),
                .cosine      (rom_cos[s]),
                .sine        (rom_sin[s]),
                .extra_shift (scale_shift),
                .out_valid   (),
                .out_i       (ramp_i[s][c]),
                .out_q       (ramp_q[s][c])
            );
        end
    end

    // Tone pipeline. A pilot tone is filled from its neighbours on its way
    // from tone_1 to tone_2, so every later stage holds filled values.
    logic                  pilot_center;
    logic signed [15:0]    tone_i [1:6][4][2];
    logic signed [15:0]    tone_q [1:6][4][2];
    logic signed [15:0]    filled_i [4][2];
    logic signed [15:0]    filled_q [4][2];

    always_ff @(posedge clk) begin
        pilot_center <= is_pilot(9'(count - 10'(FILL_FIRST - 1)));
        tone_i[1] <= ramp_i;
        tone_q[1] <= ramp_q;
        tone_i[2] <= filled_i;
        tone_q[2] <= filled_q;
        for (int k = 3; k <= 6; k++) begin
            tone_i[k] <= tone_i[k-1];
            tone_q[k] <= tone_q[k-1];
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_fill
        for (genvar c = 0; c < 2; c++) begin : g_chain
            logic signed [16:0] pair_i;
            logic signed [16:0] pair_q;

            // Neighbours are never pilots, and their rounded mean always fits
            assign pair_i = 17'(tone_i[2][s][c]) + 17'(ramp_i[s][c]) + 17'sd1;
            assign pair_q = 17'(tone_q[2][s][c]) + 17'(ramp_q[s][c]) + 17'sd1;
            assign filled_i[s][c] = pilot_center ? pair_i[16:1] : tone_i[1][s][c];
            assign filled_q[s][c] = pilot_center ? pair_q[16:1] : tone_q[1][s][c];
        end
    end

    // Write words: chain 0 when the group's last tone is filled, chain 1 two
    // cycles later from further down the pipeline
    logic group_complete;

    assign group_complete = count[1:0] == 2'(WRITE_LOAD_FIRST);

    function automatic logic [31:0] pack(input logic signed [15:0] real_part, input logic signed [15:0] imag_part);
        return {imag_part, real_part};
    endfunction

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (group_complete) begin
                mem_wdata[s] <= {pack(filled_i[s][0], filled_q[s][0]),
                                 pack(tone_i[2][s][0], tone_q[2][s][0]),
                                 pack(tone_i[3][s][0], tone_q[3][s][0]),
                                 pack(tone_i[4][s][0], tone_q[4][s][0])};
            end else begin
                mem_wdata[s] <= {pack(tone_i[3][s][1], tone_q[3][s][1]),
                                 pack(tone_i[4][s][1], tone_q[4][s][1]),
                                 pack(tone_i[5][s][1], tone_q[5][s][1]),
                                 pack(tone_i[6][s][1], tone_q[6][s][1])};
            end
        end
    end

endmodule
