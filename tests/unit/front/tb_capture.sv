// Unit bench of capture and phase against the model's vectors
`timescale 1ns/1ps

module tb_capture;

    localparam int MAX_BEATS = 65536;
    localparam int MAX_ARMS = 64;
    localparam int MAX_WORDS = 16384;
    localparam int MAX_PAIRS = 2048;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = !clk;

    // Vectors
    string    folder;
    int       seed;
    logic [66:0]  beats [MAX_BEATS];
    logic [519:0] arms [MAX_ARMS];
    logic [127:0] image [MAX_WORDS];
    logic [127:0] pairs [MAX_PAIRS];
    logic [31:0]  thetas [MAX_ARMS];
    logic [31:0]  counts [4];
    int       beat_count;
    int       arm_count;

    // Units
    logic              arm;
    logic [2:0]        ltf_count;
    logic [511:0]      ltf_sign;
    logic [63:0]       s_axis_tdata;
    logic [1:0]        s_axis_tuser;
    logic              s_axis_tlast;
    logic              s_axis_tvalid;
    logic              s_axis_tready;
    logic [3:0]        buf_ce;
    logic [3:0]        buf_we;
    logic [3:0][7:0]   buf_addr;
    logic [3:0][127:0] buf_wdata;
    logic [3:0][127:0] buf_rdata;
    logic              pilot_valid;
    logic [1:0]        pilot_sym;
    logic [1:0][31:0]  pilot_y0;
    logic [1:0][31:0]  pilot_yn;
    logic              sym_end;
    logic [1:0]        sym_end_index;
    logic              cap_done;
    logic              fmt_error;
    logic              last_tone;
    logic              discard_clear;
    logic [15:0]       discards;
    logic [3:0][9:0]   theta;
    logic              phase_done;

    capture dut (
        .clk           (clk),
        .rst           (rst),
        .arm           (arm),
        .ltf_count     (ltf_count),
        .ltf_sign      (ltf_sign),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .buf_ce        (buf_ce),
        .buf_we        (buf_we),
        .buf_addr      (buf_addr),
        .buf_wdata     (buf_wdata),
        .buf_rdata     (buf_rdata),
        .pilot_valid   (pilot_valid),
        .pilot_sym     (pilot_sym),
        .pilot_y0      (pilot_y0),
        .pilot_yn      (pilot_yn),
        .sym_end       (sym_end),
        .sym_end_index (sym_end_index),
        .cap_done      (cap_done),
        .fmt_error     (fmt_error),
        .last_tone     (last_tone),
        .discard_clear (discard_clear),
        .discards      (discards)
    );

    phase u_phase (
        .clk           (clk),
        .rst           (rst),
        .start         (arm),
        .ltf_count     (ltf_count),
        .pilot_valid   (pilot_valid),
        .pilot_sym     (pilot_sym),
        .pilot_y0      (pilot_y0),
        .pilot_yn      (pilot_yn),
        .sym_end       (sym_end),
        .sym_end_index (sym_end_index),
        .theta         (theta),
        .done          (phase_done)
    );

    // Buffer model
    // Read data is valid only after the edge that took the read. Every other
    // cycle shows noise, so nothing may rely on a held output.
    logic [127:0] memory [4][256];
    logic         scrub;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (buf_ce[s]) begin
                buf_rdata[s] <= memory[s][buf_addr[s]];
                if (buf_we[s])
                    memory[s][buf_addr[s]] <= buf_wdata[s];
            end else begin
                buf_rdata[s] <= {$urandom, $urandom, $urandom, $urandom};
            end
        end
        if (scrub) begin
            for (int s = 0; s < 4; s++)
                for (int a = 0; a < 256; a++)
                    memory[s][a] <= {$urandom, $urandom, $urandom, $urandom};
        end
    end

    // Source
    int position;
    int rate;

    logic junk;

    assign s_axis_tdata = junk ? {2{position}} : beats[position][63:0];
    assign s_axis_tuser = junk ? 2'd1 : beats[position][65:64];
    assign s_axis_tlast = junk ? 1'b0 : beats[position][66];

    always_ff @(posedge clk) begin
        int next;
        if (rst) begin
            position <= 0;
            s_axis_tvalid <= 1'b0;
        end else begin
            next = position + int'(s_axis_tvalid && s_axis_tready);
            position <= next;
            if (s_axis_tvalid && !s_axis_tready)
                s_axis_tvalid <= 1'b1;
            else
                s_axis_tvalid <= (junk || next < beat_count) && $urandom_range(99) < rate;
        end
    end

    // Rate changes every 700 beats unless fixed
    int fixed_rate;

    always_comb begin
        case ((position / 700) % 4)
            0:       rate = 100;
            1:       rate = 70;
            2:       rate = 100;
            default: rate = 25;
        endcase
        if (fixed_rate > 0)
            rate = fixed_rate;
    end

    // Monitors
    logic [127:0] seen_pairs [64];
    logic [1:0]   seen_pair_sym [64];
    int           pair_count = 0;
    logic [1:0]   seen_ends [8];
    int           end_count = 0;
    int           cycle = 0;
    int           end_cycle;
    int           errors;
    int           monitor_errors = 0;
    int           discard_sum = 0;
    logic         reset_seen;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (arm) begin
            pair_count <= 0;
            end_count <= 0;
        end else begin
            if (pilot_valid) begin
                if (pair_count < 64) begin
                    seen_pairs[pair_count] <= {pilot_y0, pilot_yn};
                    seen_pair_sym[pair_count] <= pilot_sym;
                end
                pair_count <= pair_count + 1;
            end
            if (sym_end) begin
                if (end_count < 8)
                    seen_ends[end_count] <= sym_end_index;
                end_count <= end_count + 1;
                end_cycle <= cycle;
            end
        end
        // The ready register clears on the first edge of the reset
        reset_seen <= rst;
        if (rst && reset_seen && s_axis_tready) begin
            $display("FAIL: s_axis_tready high in reset");
            monitor_errors <= monitor_errors + 1;
        end
    end

    logic clear_request;

    assign discard_clear = cap_done || clear_request;

    // Input stalls inside a capture
    int stalls = 0;

    always_ff @(posedge clk) begin
        if (dut.armed && dut.taking && s_axis_tvalid && !s_axis_tready)
            stalls <= stalls + 1;
    end

    int discard_total;

    always_ff @(posedge clk) begin
        if (cap_done)
            discard_sum <= discard_sum + int'(discards);
    end

    assign discard_total = discard_sum + int'(discards);

    task automatic fail(input string text);
        $display("FAIL: %s", text);
        errors++;
    endtask

    // Control is driven and sampled at the falling edge
    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    // Checks of one good capture
    task automatic check_capture(input int index, input int ltf, inout int word_at, inout int pair_at,
                                 inout int good_at);
        int bad_words;
        int expected_pairs;
        bad_words = 0;
        for (int n = 0; n < ltf; n++) begin
            for (int a = 0; a < 256; a++) begin
                if (memory[n][a] !== image[word_at]) begin
                    if (bad_words < 4)
                        $display("  macro %0d word %0d: %h, model %h", n, a, memory[n][a], image[word_at]);
                    bad_words++;
                end
                word_at++;
            end
        end
        if (bad_words != 0)
            fail($sformatf("capture %0d: %0d buffer words differ", index, bad_words));

        expected_pairs = 16 * (ltf - 1);
        if (pair_count != expected_pairs)
            fail($sformatf("capture %0d: %0d pilot pairs, model %0d", index, pair_count, expected_pairs));
        for (int p = 0; p < expected_pairs && p < pair_count; p++) begin
            if (seen_pairs[p] !== pairs[pair_at + p] || seen_pair_sym[p] != 2'(1 + p / 16))
                fail($sformatf("capture %0d: pilot pair %0d is %h, model %h", index, p, seen_pairs[p],
                               pairs[pair_at + p]));
        end
        pair_at += expected_pairs;

        if (end_count != ltf)
            fail($sformatf("capture %0d: %0d symbol ends, expected %0d", index, end_count, ltf));
        for (int n = 0; n < ltf && n < 8; n++) begin
            if (seen_ends[n] != 2'(n))
                fail($sformatf("capture %0d: symbol end %0d has index %0d", index, n, seen_ends[n]));
        end

        if (!phase_done) begin
            int waited;
            waited = 0;
            while (!phase_done && waited < 100) begin
                @(negedge clk);
                waited++;
            end
            if (!phase_done)
                fail($sformatf("capture %0d: no phase done", index));
        end
        $display("  phase done %0d cycles after the last symbol end", cycle - end_cycle);
        if ({theta[3], theta[2], theta[1]} !== thetas[good_at][29:0] || theta[0] !== 10'd0)
            fail($sformatf("capture %0d: theta %h %h %h, model %h", index, theta[3], theta[2], theta[1],
                           thetas[good_at][29:0]));
        good_at++;
    endtask

    initial begin
        int word_at;
        int pair_at;
        int good_at;
        int waited;
        int outcome;
        int ltf;

        if (!$value$plusargs("vectors=%s", folder))
            folder = "vectors";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rate=%d", fixed_rate))
            fixed_rate = 0;
        void'($urandom(seed));
        $readmemh({folder, "/cap_counts.hex"}, counts);
        $readmemh({folder, "/cap_beats.hex"}, beats);
        $readmemh({folder, "/cap_arms.hex"}, arms);
        $readmemh({folder, "/cap_image.hex"}, image);
        $readmemh({folder, "/cap_pilots.hex"}, pairs);
        $readmemh({folder, "/cap_theta.hex"}, thetas);
        beat_count = int'(counts[0]);
        arm_count = int'(counts[1]);
        if (beat_count == 0 || arm_count == 0 || $isunknown(counts[0]))
            $fatal(1, "FAIL: no vectors in %s", folder);
        if (beat_count > MAX_BEATS || arm_count > MAX_ARMS)
            $fatal(1, "FAIL: more vectors than the bench holds");

        arm = 1'b0;
        junk = 1'b0;
        clear_request = 1'b0;
        ltf_count = 3'd1;
        ltf_sign = '0;
        scrub = 1'b0;
        errors = 0;
        monitor_errors = 0;
        cycle = 0;
        discard_sum = 0;
        word_at = 0;
        pair_at = 0;
        good_at = 0;

        wait_cycles(5);
        rst = 1'b0;

        for (int i = 0; i < arm_count; i++) begin
            outcome = int'(arms[i][519:516]);
            ltf = int'(arms[i][515:512]);

            scrub = 1'b1;
            @(negedge clk);
            scrub = 1'b0;
            wait_cycles(i % 3 == 0 ? 0 : $urandom_range(40));

            ltf_count = 3'(ltf);
            ltf_sign = arms[i][511:0];
            arm = 1'b1;
            @(negedge clk);
            arm = 1'b0;

            waited = 0;
            while (!cap_done && waited < 40000) begin
                @(negedge clk);
                waited++;
            end
            if (!cap_done) begin
                fail($sformatf("capture %0d: no done", i));
                break;
            end
            if (int'(fmt_error) != outcome)
                fail($sformatf("capture %0d: format error %0d, model outcome %0d", i, fmt_error, outcome));
            $display("capture %0d: ltf %0d, %s, %0d discards at done", i, ltf,
                     fmt_error ? "format error" : "good", discards);
            @(negedge clk);
            if (outcome == 0)
                check_capture(i, ltf, word_at, pair_at, good_at);
        end

        // Drain to the start that is never armed
        wait_cycles(6000);
        if (position != int'(counts[3]) + 1 || s_axis_tready)
            fail($sformatf("input stopped at beat %0d, ready %0d; model holds beat %0d", position,
                           s_axis_tready, counts[3]));
        if (discard_total != int'(counts[2]))
            fail($sformatf("%0d beats discarded, model %0d", discard_total, counts[2]));
        else
            $display("%0d beats discarded in all, as the model", counts[2]);

        // Reset with a beat held, then a long run of junk saturates the count
        rst = 1'b1;
        wait_cycles(2);
        if (s_axis_tready || discards != 16'd0)
            fail("reset leaves ready high or discards counted");
        junk = 1'b1;
        rst = 1'b0;
        waited = 0;
        while (discards != 16'hffff && waited < 200000) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(1000);
        if (discards != 16'hffff)
            fail($sformatf("discard count %0d, expected to saturate", discards));
        clear_request = 1'b1;
        wait_cycles(1);
        clear_request = 1'b0;
        if (discards > 16'd1)
            fail($sformatf("discard count %0d after clear", discards));
        else
            $display("discard count saturates at 65535 and clears");

        errors += monitor_errors;
        $display("%0d input stalls inside captures", stalls);
        if (fixed_rate == 100 && stalls != 0)
            fail("the input stalls at full rate");
        if (errors == 0)
            $display("PASS tb_capture: %0d captures, %0d good", arm_count, good_at);
        else
            $display("FAIL tb_capture: %0d errors", errors);
        $finish;
    end

    initial begin
        #4000000;
        $display("FAIL tb_capture: watchdog");
        $finish;
    end

endmodule
