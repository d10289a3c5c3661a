// Despread and cyclic-shift removal over the four buffer macros.
//
// Each word address is read from every used macro in one cycle and the next
// cycle is left for a write. The symbols are already derotated in place, so
// sixteen accumulators take symbols 0 and 1 of the two tones and chains
// straight from the read words in the first cycle and symbols 2 and 3 in the
// second, two signed samples a cycle into their own register, tone 2a + 1 one
// cycle behind tone 2a. Eight ramp rotators then remove each stream's cyclic
// shift and rescale by 1/LTF count, pilot tones are filled from their
// neighbours, and each 4-tone group is written back in place in the stream
// layout. Derotation, which always ends before despread starts, runs its
// words through the read registers, stream 0's table and rotators and stream
// 0's tone pipeline.
//
// Those parts, the control, the read registers and the accumulators run on
// clk, which derotation also opens. The other streams' tables and rotators,
// the later tone stages and the write staging run on streams_clk, which runs
// only while despread is active.
module despread (
    input  logic              clk,
    input  logic              streams_clk,
    input  logic              rst,
    input  logic              start,
    input  logic [2:0]        ltf_count,
    input  logic [3:0][9:0]   csd,
    output logic [3:0]        mem_ce,
    output logic [3:0]        mem_we,
    output logic [3:0][7:0]   mem_addr,
    output logic [3:0][127:0] mem_wdata,
    input  logic [3:0][127:0] mem_rdata,
    output logic              done,

    // derotation datapath
    input  logic              rotate,
    input  logic [9:0]        rotate_phase,
    input  logic [3:0]        rotate_load,
    input  logic [3:0]        rotate_select,
    input  logic              rotate_odd,
    output logic [127:0]      rotate_word
);

    localparam int ROM_LATENCY = 2;
    localparam int ROTATOR_LATENCY = 4;
    localparam int ACC_WIDTH = 18;

    // Schedule in cycles after start. Reads go out on even counts and writes
    // on odd counts, so the write load must fall on an even count.
    localparam int READ_FIRST = 2;
    localparam int ACCUMULATE_FIRST = READ_FIRST + 2;
    localparam int RAMP_FIRST = ACCUMULATE_FIRST + 2;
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

    logic       busy_next;

    assign launch = start && !busy;
    assign count_next = launch ? 10'd0 : (busy ? count + 10'd1 : count);
    assign busy_next = launch || (busy && count != 10'(LAST_COUNT));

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
    // select reaches its accumulators or rotator inputs through a deep buffer
    // tree. Synthesis must keep these registers apart. A sample of an unused
    // symbol is selected by neither copy and enters as zero. Tone t takes its
    // second pair of symbols where the parity of the next count differs from t.
    // Both copies are cleared while despread is idle, so that the accumulators
    // hold still while derotation loads the read registers.
    logic [1:0][1:0][1:0] take_first;
    logic [1:0][1:0][1:0] take_second;
    logic [7:0]           ramp_odd;
    logic                 hold_total [4][2][2][2];

    always_ff @(posedge clk) begin
        ramp_odd <= {8{count_next[0]}};
        for (int l = 0; l < 2; l++) begin
            for (int t = 0; t < 2; t++) begin
                for (int c = 0; c < 2; c++) begin
                    take_first[l][t][c] <= busy_next && (count_next[0] == 1'(t)) && used[l];
                    take_second[l][t][c] <= busy_next && (count_next[0] != 1'(t)) && used[l+2];
                end
            end
        end
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 2; t++) begin
                for (int c = 0; c < 2; c++) begin
                    for (int part = 0; part < 2; part++) begin
                        hold_total[s][t][c][part] <= count_next[0] != 1'(t);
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

    // Read words, macro outputs straight into registers. A word is loaded in
    // the odd cycle after its read and held for the two cycles of its symbols.
    // Derotation loads the word of its macro in the cycle after that read.
    logic [3:0][127:0] read_word;

    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if ((busy && odd) || rotate_load[n]) begin
                read_word[n] <= mem_rdata[n];
            end
        end
    end

    // Derotation samples: tone 2a on odd steps, tone 2a + 1 on even steps,
    // chain c to rotator c
    logic [127:0]      rotate_read;
    logic [1:0][31:0]  rotate_samples;

    always_comb begin
        rotate_read = '0;
        for (int n = 0; n < 4; n++) begin
            rotate_read = rotate_read | ({128{rotate_select[n]}} & read_word[n]);
        end
    end

    assign rotate_samples = rotate_odd ? rotate_read[63:0] : rotate_read[127:64];

    // Symbols 2 and 3 of tone 2a + 1, kept for the cycle after the next word
    // has been loaded
    logic [1:0][1:0][31:0] late_word;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            for (int c = 0; c < 2; c++) begin
                late_word[l][c] <= read_word[l+2][64+32*c +: 32];
            end
        end
    end

    // Symbol samples: slot l takes symbol l, then symbol l + 2
    logic signed [15:0] sample_i [2][2][2];
    logic signed [15:0] sample_q [2][2][2];

    for (genvar l = 0; l < 2; l++) begin : g_slot
        for (genvar t = 0; t < 2; t++) begin : g_tone
            for (genvar c = 0; c < 2; c++) begin : g_chain
                logic [31:0] second;
                logic [31:0] sample;

                if (t == 0) begin : g_current
                    assign second = read_word[l+2][32*c +: 32];
                end else begin : g_late
                    assign second = late_word[l][c];
                end

                assign sample = ({32{take_first[l][t][c]}} & read_word[l][64*t+32*c +: 32])
                              | ({32{take_second[l][t][c]}} & second);
                assign sample_i[l][t][c] = sample[15:0];
                assign sample_q[l][t][c] = sample[31:16];
            end
        end
    end

    // Accumulators: clear with the first pair, add two samples every cycle
    logic signed [ACC_WIDTH-1:0] acc_i [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_q [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_next_i [4][2][2];
    logic signed [ACC_WIDTH-1:0] acc_next_q [4][2][2];

    for (genvar s = 0; s < 4; s++) begin : g_stream
        for (genvar t = 0; t < 2; t++) begin : g_tone
            for (genvar c = 0; c < 2; c++) begin : g_chain
                logic [1:0] negate_0;
                logic [1:0] negate_1;

                // P signs, registered only where they change between the pairs
                if (NEGATE[s][0] == NEGATE[s][2]) begin : g_fixed_0
                    assign negate_0 = {2{NEGATE[s][0]}};
                end else begin : g_select_0
                    always_ff @(posedge clk) begin
                        negate_0 <= {2{(count_next[0] != 1'(t)) ? NEGATE[s][2] : NEGATE[s][0]}};
                    end
                end

                if (NEGATE[s][1] == NEGATE[s][3]) begin : g_fixed_1
                    assign negate_1 = {2{NEGATE[s][1]}};
                end else begin : g_select_1
                    always_ff @(posedge clk) begin
                        negate_1 <= {2{(count_next[0] != 1'(t)) ? NEGATE[s][3] : NEGATE[s][1]}};
                    end
                end

                accumulate_pair #(
                    .WIDTH (ACC_WIDTH)
                ) u_real (
                    .total    (acc_i[s][t][c]),
                    .hold     (hold_total[s][t][c][0]),
                    .sample_0 (sample_i[0][t][c]),
                    .negate_0 (negate_0[0]),
                    .sample_1 (sample_i[1][t][c]),
                    .negate_1 (negate_1[0]),
                    .next     (acc_next_i[s][t][c])
                );

                accumulate_pair #(
                    .WIDTH (ACC_WIDTH)
                ) u_imag (
                    .total    (acc_q[s][t][c]),
                    .hold     (hold_total[s][t][c][1]),
                    .sample_0 (sample_q[0][t][c]),
                    .negate_0 (negate_0[1]),
                    .sample_1 (sample_q[1][t][c]),
                    .negate_1 (negate_1[1]),
                    .next     (acc_next_q[s][t][c])
                );
            end
        end
    end

    always_ff @(posedge clk) begin
        acc_i <= acc_next_i;
        acc_q <= acc_next_q;
    end

    // Ramp phase of each stream, zero at tone 0 and one step a tone
    logic [3:0][9:0]    rom_phase;
    logic signed [15:0] rom_cos [4];
    logic signed [15:0] rom_sin [4];

    for (genvar s = 0; s < 4; s++) begin : g_rom
        logic [9:0] table_phase;

        always_ff @(posedge streams_clk) begin
            if (count == 10'(RAMP_PHASE_ZERO - 1)) begin
                rom_phase[s] <= '0;
            end else begin
                rom_phase[s] <= rom_phase[s] + step[s];
            end
        end

        // Derotation holds its symbol's phase on stream 0's table
        if (s == 0) begin : g_shared
            assign table_phase = rotate ? rotate_phase : rom_phase[s];

            phase_rom u_rom (
                .clk    (clk),
                .phase  (table_phase),
                .cosine (rom_cos[s]),
                .sine   (rom_sin[s])
            );
        end else begin : g_own
            assign table_phase = rom_phase[s];

            phase_rom u_rom (
                .clk    (streams_clk),
                .phase  (table_phase),
                .cosine (rom_cos[s]),
                .sine   (rom_sin[s])
            );
        end
    end

    // Ramp rotators: tone 2a, then tone 2a + 1 a cycle later, each from its
    // accumulator. The two chains of a stream share its digits.
    logic signed [15:0]          ramp_i [4][2];
    logic signed [15:0]          ramp_q [4][2];

    for (genvar s = 0; s < 4; s++) begin : g_ramp
        logic            ramp_clk;
        logic [7:0][2:0] cos_digits;
        logic [8:0][2:0] difference_digits;
        logic [8:0][2:0] total_digits;

        assign ramp_clk = (s == 0) ? clk : streams_clk;

        rotator_digits u_digits (
            .clk               (ramp_clk),
            .cosine            (rom_cos[s]),
            .sine              (rom_sin[s]),
            .cos_digits        (cos_digits),
            .difference_digits (difference_digits),
            .total_digits      (total_digits)
        );

        for (genvar c = 0; c < 2; c++) begin : g_chain
            logic signed [ACC_WIDTH-1:0] ramp_in_i;
            logic signed [ACC_WIDTH-1:0] ramp_in_q;
            logic signed [ACC_WIDTH-1:0] despread_in_i;
            logic signed [ACC_WIDTH-1:0] despread_in_q;
            logic [1:0]                  shift;

            assign despread_in_i = ramp_odd[2*s+c] ? acc_i[s][1][c] : acc_i[s][0][c];
            assign despread_in_q = ramp_odd[2*s+c] ? acc_q[s][1][c] : acc_q[s][0][c];

            // Derotation samples enter sign-extended and unscaled
            if (s == 0) begin : g_shared
                assign ramp_in_i = rotate ? ACC_WIDTH'($signed(rotate_samples[c][15:0])) : despread_in_i;
                assign ramp_in_q = rotate ? ACC_WIDTH'($signed(rotate_samples[c][31:16])) : despread_in_q;
                assign shift = rotate ? 2'd0 : scale_shift;
            end else begin : g_own
                assign ramp_in_i = despread_in_i;
                assign ramp_in_q = despread_in_q;
                assign shift = scale_shift;
            end

            rotator_core #(
                .WIDTH           (ACC_WIDTH),
                .SHIFT           (15),
                .MAX_EXTRA_SHIFT (2)
            ) u_ramp (
                .clk               (ramp_clk),
                .in_i              (ramp_in_i),
                .in_q              (ramp_in_q),
                .extra_shift       (shift),
                .cos_digits        (cos_digits),
                .difference_digits (difference_digits),
                .total_digits      (total_digits),
                .out_i             (ramp_i[s][c]),
                .out_q             (ramp_q[s][c])
            );
        end
    end

    // Tone pipeline. A pilot tone is filled from its neighbours on its way
    // from tone_1 to tone_2, so every later stage holds filled values.
    logic                  pilot_center;
    logic signed [15:0]    tone_i [1:7][4][2];
    logic signed [15:0]    tone_q [1:7][4][2];
    logic signed [15:0]    filled_i [4][2];
    logic signed [15:0]    filled_q [4][2];

    always_ff @(posedge clk) begin
        pilot_center <= busy && is_pilot(9'(count - 10'(FILL_FIRST - 1)));
    end

    // Stream 0's first three stages carry derotation too, so they stay on clk.
    // Each stream keeps its stages in registers of its own, one process each,
    // which tone_i and tone_q gather; stages driven from several processes in
    // one array were read as a memory.
    for (genvar s = 0; s < 4; s++) begin : g_pipe
        logic signed [15:0] lead_i [1:3][2];
        logic signed [15:0] lead_q [1:3][2];
        logic signed [15:0] tail_i [4:7][2];
        logic signed [15:0] tail_q [4:7][2];

        if (s == 0) begin : g_shared
            always_ff @(posedge clk) begin
                lead_i[1] <= ramp_i[s];
                lead_q[1] <= ramp_q[s];
                lead_i[2] <= filled_i[s];
                lead_q[2] <= filled_q[s];
                lead_i[3] <= lead_i[2];
                lead_q[3] <= lead_q[2];
            end
        end else begin : g_own
            always_ff @(posedge streams_clk) begin
                lead_i[1] <= ramp_i[s];
                lead_q[1] <= ramp_q[s];
                lead_i[2] <= filled_i[s];
                lead_q[2] <= filled_q[s];
                lead_i[3] <= lead_i[2];
                lead_q[3] <= lead_q[2];
            end
        end

        always_ff @(posedge streams_clk) begin
            tail_i[4] <= lead_i[3];
            tail_q[4] <= lead_q[3];
            for (int k = 5; k <= 7; k++) begin
                tail_i[k] <= tail_i[k-1];
                tail_q[k] <= tail_q[k-1];
            end
        end

        for (genvar c = 0; c < 2; c++) begin : g_chain
            for (genvar k = 1; k <= 3; k++) begin : g_lead
                assign tone_i[k][s][c] = lead_i[k][c];
                assign tone_q[k][s][c] = lead_q[k][c];
            end
            for (genvar k = 4; k <= 7; k++) begin : g_tail
                assign tone_i[k][s][c] = tail_i[k][c];
                assign tone_q[k][s][c] = tail_q[k][c];
            end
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

    // Write words, taken from the pipeline in the cycle of the write: chain 0
    // in the cycle after the group's last tone is filled, chain 1 two cycles
    // later from further down. One select copy a stream.
    logic [3:0] write_chain_0;

    always_ff @(posedge streams_clk) begin
        write_chain_0 <= {4{count[1:0] == 2'(WRITE_LOAD_FIRST)}};
    end

    function automatic logic [31:0] pack(input logic signed [15:0] real_part, input logic signed [15:0] imag_part);
        return {imag_part, real_part};
    endfunction

    for (genvar s = 0; s < 4; s++) begin : g_write
        assign mem_wdata[s] = write_chain_0[s]
                            ? {pack(tone_i[2][s][0], tone_q[2][s][0]),
                               pack(tone_i[3][s][0], tone_q[3][s][0]),
                               pack(tone_i[4][s][0], tone_q[4][s][0]),
                               pack(tone_i[5][s][0], tone_q[5][s][0])}
                            : {pack(tone_i[4][s][1], tone_q[4][s][1]),
                               pack(tone_i[5][s][1], tone_q[5][s][1]),
                               pack(tone_i[6][s][1], tone_q[6][s][1]),
                               pack(tone_i[7][s][1], tone_q[7][s][1])};
    end

    // Derotated word: in the cycle of its write, tone 2a + 1 and tone 2a of
    // stream 0 stand in the second and third stages, both chains
    assign rotate_word = {pack(tone_i[2][0][1], tone_q[2][0][1]),
                          pack(tone_i[2][0][0], tone_q[2][0][0]),
                          pack(tone_i[3][0][1], tone_q[3][0][1]),
                          pack(tone_i[3][0][0], tone_q[3][0][0])};

endmodule
