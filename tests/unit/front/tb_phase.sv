// Phase unit bench against the model
`timescale 1ns/1ps

module tb_phase;

    localparam int MAX_NDPS = 4096;
    localparam int MAX_PAIRS = 4096 * 48;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = !clk;

    string        folder;
    int           seed;
    logic [35:0]  configs [MAX_NDPS];
    logic [127:0] pairs [MAX_PAIRS];
    logic [31:0]  counts [2];

    logic             start;
    logic [2:0]       ltf_count;
    logic             pilot_valid;
    logic [1:0]       pilot_sym;
    logic [1:0][31:0] pilot_y0;
    logic [1:0][31:0] pilot_yn;
    logic             sym_end;
    logic [1:0]       sym_end_index;
    logic [3:0][9:0]  theta;
    logic [3:0]       theta_valid;
    logic             done;

    phase dut (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .ltf_count     (ltf_count),
        .pilot_valid   (pilot_valid),
        .pilot_sym     (pilot_sym),
        .pilot_y0      (pilot_y0),
        .pilot_yn      (pilot_yn),
        .sym_end       (sym_end),
        .sym_end_index (sym_end_index),
        .theta         (theta),
        .theta_valid   (theta_valid),
        .done          (done)
    );

    int   errors;
    int   early_dones = 0;
    int   cycle = 0;
    int   end_cycle;
    int   latency;
    logic expect_done;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (done && !expect_done)
            early_dones <= early_dones + 1;
    end

    // A phase that is marked valid stays put until the next start
    logic [3:0][9:0] held_theta;
    logic [3:0]      held_valid;
    int              valid_errors = 0;

    always_ff @(posedge clk) begin
        if (rst || start) begin
            held_valid <= '0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                if (held_valid[n] && (!theta_valid[n] || theta[n] !== held_theta[n]))
                    valid_errors <= valid_errors + 1;
                if (theta_valid[n] && !held_valid[n]) begin
                    held_valid[n] <= 1'b1;
                    held_theta[n] <= theta[n];
                end
            end
        end
    end

    task automatic fail(input string text);
        $display("FAIL: %s", text);
        errors++;
    endtask

    // Driven and sampled at the falling edge
    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    initial begin
        int ndp_count;
        int pair_at;
        int ltf;
        int waited;
        int dones_before;
        int max_latency;
        logic [29:0] expected;
        bit restart;
        bit cut_off;
        int cut_offs;
        int restarts;

        if (!$value$plusargs("vectors=%s", folder))
            folder = "vectors";
        restart = $test$plusargs("restart");
        cut_offs = 0;
        restarts = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $readmemh({folder, "/ph_counts.hex"}, counts);
        $readmemh({folder, "/ph_config.hex"}, configs);
        $readmemh({folder, "/ph_pairs.hex"}, pairs);
        ndp_count = int'(counts[0]);
        if (ndp_count == 0 || $isunknown(counts[0]))
            $fatal(1, "FAIL: no vectors in %s", folder);
        if (ndp_count > MAX_NDPS || int'(counts[1]) > MAX_PAIRS)
            $fatal(1, "FAIL: more vectors than the bench holds");

        start = 1'b0;
        ltf_count = 3'd1;
        pilot_valid = 1'b0;
        pilot_sym = 2'd0;
        pilot_y0 = '0;
        pilot_yn = '0;
        sym_end = 1'b0;
        sym_end_index = 2'd0;
        errors = 0;
        pair_at = 0;
        max_latency = 0;
        expect_done = 1'b0;

        wait_cycles(4);
        rst = 1'b0;
        wait_cycles(2);

        for (int i = 0; i < ndp_count; i++) begin
            ltf = int'(configs[i][3:0]);
            expected = configs[i][33:4];
            dones_before = early_dones;

            // An NDP cut off a few cycles after a pilot pair, as a format error
            // stops the phase clock. The next start lands in the pair's product
            // sequence, and its symbol 0 ends at once, so a product left over
            // would reach symbol 1.
            cut_off = restart && i % 4 == 3;
            if (cut_off) begin
                ltf_count = 3'd4;
                start = 1'b1;
                wait_cycles(1);
                start = 1'b0;
                expect_done = 1'b0;
                sym_end = 1'b1;
                sym_end_index = 2'd0;
                wait_cycles(1);
                sym_end = 1'b0;
                wait_cycles(8 + $urandom_range(20));
                pilot_valid = 1'b1;
                pilot_sym = 2'($urandom_range(1, 3));
                {pilot_y0, pilot_yn} = {$urandom, $urandom, $urandom, $urandom};
                wait_cycles(1);
                pilot_valid = 1'b0;
                wait_cycles($urandom_range(6));
                cut_offs++;
                if (dut.stepping === 1'b1)
                    restarts++;
            end

            ltf_count = 3'(ltf);
            start = 1'b1;
            wait_cycles(1);
            start = 1'b0;
            expect_done = 1'b0;
            if (theta_valid !== 4'b0001)
                fail($sformatf("NDP %0d: theta_valid %b after start", i, theta_valid));
            wait_cycles(cut_off ? 0 : $urandom_range(12));

            for (int n = 0; n < ltf; n++) begin
                if (n > 0) begin
                    for (int p = 0; p < 16; p++) begin
                        // Pairs come at least nine cycles apart
                        wait_cycles(i % 4 == 0 ? 8 : 8 + $urandom_range(20));
                        pilot_valid = 1'b1;
                        pilot_sym = 2'(n);
                        {pilot_y0, pilot_yn} = pairs[pair_at];
                        pair_at++;
                        wait_cycles(1);
                        pilot_valid = 1'b0;
                        {pilot_y0, pilot_yn} = {$urandom, $urandom, $urandom, $urandom};
                    end
                end
                wait_cycles(i % 4 == 1 || cut_off ? 0 : $urandom_range(20));
                sym_end = 1'b1;
                sym_end_index = 2'(n);
                end_cycle = cycle;
                wait_cycles(1);
                sym_end = 1'b0;
            end
            expect_done = 1'b1;

            waited = 0;
            while (!done && waited < 60) begin
                wait_cycles(1);
                waited++;
            end
            latency = cycle - end_cycle;
            if (!done) begin
                fail($sformatf("NDP %0d: no done", i));
            end else begin
                if (latency > max_latency)
                    max_latency = latency;
                if (early_dones != dones_before)
                    fail($sformatf("NDP %0d: done before the last symbol", i));
                if (theta_valid !== 4'((1 << ltf) - 1))
                    fail($sformatf("NDP %0d (ltf %0d): theta_valid %b at done", i, ltf, theta_valid));
                if ({theta[3], theta[2], theta[1]} !== expected || theta[0] !== 10'd0)
                    fail($sformatf("NDP %0d (ltf %0d): theta %0d %0d %0d, model %0d %0d %0d", i, ltf,
                                   theta[1], theta[2], theta[3], expected[9:0], expected[19:10],
                                   expected[29:20]));
            end
            wait_cycles($urandom_range(3));
            if (errors > 10)
                break;
        end

        if (valid_errors != 0)
            fail($sformatf("%0d cycles with a valid phase that changed or lost its valid bit", valid_errors));
        if (restart && (cut_offs == 0 || restarts != cut_offs))
            fail($sformatf("%0d of %0d starts after a cut-off NDP came in a product sequence", restarts, cut_offs));
        if (errors == 0)
            $display("PASS tb_phase: %0d NDPs, %0d phases, %0d starts in a product sequence, done at most %0d cycles after the last symbol end",
                     ndp_count, pair_at / 16, restarts, max_latency);
        else
            $display("FAIL tb_phase: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_phase: watchdog");
        $finish;
    end

endmodule
