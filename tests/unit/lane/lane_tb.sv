// Both lanes on four stream macros, against the model's denoised streams
`timescale 1ns / 1ps

module lane_tb;

    localparam int LANES = 2;
    localparam int WATCHDOG = 12000;
    localparam int PAIR_LIMIT = 1200;

    logic clk = 1'b0;
    logic rst;

    always #0.5 clk = ~clk;

    string folder;
    logic [127:0] before_words [4 * 256];
    logic [127:0] after_words [4 * 256];
    logic [27:0]  config_word [1];

    logic [2:0] ltf_count;
    logic [8:0] win_start;
    logic [9:0] win_len;
    logic       start;

    // Lanes
    logic [LANES-1:0][1:0]   sel;
    logic [LANES-1:0]        ce;
    logic [LANES-1:0]        we;
    logic [LANES-1:0][7:0]   addr;
    logic [LANES-1:0][127:0] wdata;
    logic [LANES-1:0][127:0] rdata;
    logic [LANES-1:0]        done;
    logic [LANES-1:0][15:0]  pair_cycles;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        lane #(
            .LANE  (l),
            .LANES (LANES)
        ) u_lane (
            .clk         (clk),
            .rst         (rst),
            .test_mode   (1'b0),
            .start       (start),
            .ltf_count   (ltf_count),
            .win_start   (win_start),
            .win_len     (win_len),
            .buf_sel     (sel[l]),
            .buf_ce      (ce[l]),
            .buf_we      (we[l]),
            .buf_addr    (addr[l]),
            .buf_wdata   (wdata[l]),
            .buf_rdata   (rdata[l]),
            .done        (done[l]),
            .pair_cycles (pair_cycles[l])
        );
    end

    // Stream macros; lane s mod 2 owns macro s
    logic [3:0][127:0] macro_rdata;

    for (genvar s = 0; s < 4; s++) begin : g_macro
        localparam int OWNER = s % LANES;

        logic macro_ce;

        assign macro_ce = ce[OWNER] && sel[OWNER] == 2'(s);

        fakeram_256x128 u_macro (
            .clk     (clk),
            .ce_in   (macro_ce),
            .we_in   (we[OWNER]),
            .addr_in (addr[OWNER]),
            .wd_in   (wdata[OWNER]),
            .rd_out  (macro_rdata[s])
        );
    end

    for (genvar l = 0; l < LANES; l++) begin : g_return
        assign rdata[l] = macro_rdata[sel[l]];
    end

    // A lane store may never read and write one address in one cycle
    int collisions;

    for (genvar l = 0; l < LANES; l++) begin : g_collision
        always @(posedge clk) begin
            if (!rst) begin
                if (g_lane[l].u_lane.u_store.read_low && g_lane[l].u_lane.u_store.write_low
                    && g_lane[l].u_lane.u_store.read_address == g_lane[l].u_lane.u_store.write_address) begin
                    collisions++;
                end
                if ((g_lane[l].u_lane.u_store.read_upper_first && g_lane[l].u_lane.u_store.write_upper_first
                     || g_lane[l].u_lane.u_store.read_upper_second && g_lane[l].u_lane.u_store.write_upper_second)
                    && g_lane[l].u_lane.u_store.read_address[5:0] == g_lane[l].u_lane.u_store.write_address[5:0]) begin
                    collisions++;
                end
            end
        end
    end

    // A lane touches only macros of its own streams
    int strays;

    for (genvar l = 0; l < LANES; l++) begin : g_stray
        always @(posedge clk) begin
            if (!rst && ce[l] && (int'(sel[l]) % LANES != l || int'(sel[l]) >= int'(ltf_count))) begin
                strays++;
            end
        end
    end

    // Rotator clock, edges inside F1 and I1 of each vector only. The gate
    // opens four cycles before the first sample reaches the rotators (vector
    // cycles 28 and 292) and closes one cycle after the last rotated quad is
    // written (159 and 423), and the gated edge follows the enable by a cycle.
    localparam int VECTOR = 558;
    localparam int F1_CLOCK = 24;
    localparam int I1_CLOCK = 288;
    localparam int CLOCK_SPAN = 137;

    int  since_start = 0;
    bit  started = 1'b0;
    bit  reset_edge = 1'b1;
    int  vectors [LANES];
    int  rotator_edges [LANES];
    int  expected_edges [LANES];
    int  rotator_strays [LANES];
    int  rotator_f2 [LANES];

    always @(posedge clk) begin
        reset_edge <= rst;
        if (start) begin
            since_start <= 0;
            started <= 1'b1;
        end else begin
            since_start <= since_start + 1;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_rotator_clock
        int edges = 0;
        int edges_seen = 0;

        always @(posedge g_lane[l].u_lane.rotator_clk) begin
            edges++;
        end

        // Each edge is placed by its cycle since the start, between edges.
        // The gate also opens in reset, so edges on which rst was high count
        // for neither side.
        always @(negedge clk) begin
            int cycle;
            int position;

            if (reset_edge) begin
                edges_seen = edges;
            end else if (edges != edges_seen) begin
                edges_seen = edges;
                rotator_edges[l]++;
                cycle = since_start - 1;
                position = cycle % VECTOR;
                if (!started || cycle < 0 || cycle / VECTOR >= vectors[l]) begin
                    rotator_strays[l]++;
                end else if (!(position >= F1_CLOCK && position < F1_CLOCK + CLOCK_SPAN)
                             && !(position >= I1_CLOCK && position < I1_CLOCK + CLOCK_SPAN)) begin
                    rotator_strays[l]++;
                    if (position >= F1_CLOCK + CLOCK_SPAN && position < I1_CLOCK) begin
                        rotator_f2[l]++;
                    end
                end
            end
        end
    end

    string files [3] = '{"lane_before.hex", "lane_after.hex", "lane_cfg.hex"};
    int errors;
    int cycles;
    logic [LANES-1:0] finished;

    // One run: load the macros, start both lanes, compare every macro word
    task automatic run_case(input string source);
        foreach (files[i]) begin
            int handle;
            handle = $fopen({source, "/", files[i]}, "r");
            if (handle == 0) begin
                $display("BENCH FAIL: no %s in %s", files[i], source);
                $finish;
            end
            $fclose(handle);
        end
        $readmemh({source, "/lane_before.hex"}, before_words);
        $readmemh({source, "/lane_after.hex"}, after_words);
        $readmemh({source, "/lane_cfg.hex"}, config_word);
        ltf_count = 3'(config_word[0][27:24]);
        win_start = config_word[0][20:12];
        win_len = config_word[0][9:0];
        if (!(ltf_count inside {3'd1, 3'd2, 3'd4})) begin
            $display("BENCH FAIL: bad configuration %h", config_word[0]);
            $finish;
        end
        for (int a = 0; a < 256; a++) begin
            g_macro[0].u_macro.memory[a] = before_words[a];
            g_macro[1].u_macro.memory[a] = before_words[256 + a];
            g_macro[2].u_macro.memory[a] = before_words[512 + a];
            g_macro[3].u_macro.memory[a] = before_words[768 + a];
        end

        for (int l = 0; l < LANES; l++) begin
            vectors[l] = 0;
            for (int s = l; s < int'(ltf_count); s += LANES) begin
                vectors[l] += 2;
            end
            expected_edges[l] += 2 * CLOCK_SPAN * vectors[l];
        end

        finished = '0;
        @(posedge clk);
        #0.1 start = 1'b1;
        @(posedge clk);
        #0.1 start = 1'b0;
        cycles = 0;
        while (finished != '1 && cycles < WATCHDOG) begin
            @(posedge clk);
            #0.1;
            cycles++;
            finished |= done;
        end
        repeat (4) @(posedge clk);

        if (finished != '1) begin
            $display("no done after %0d cycles", cycles);
            errors++;
        end
        for (int a = 0; a < 256; a++) begin
            logic [127:0] words [4];
            words[0] = g_macro[0].u_macro.memory[a];
            words[1] = g_macro[1].u_macro.memory[a];
            words[2] = g_macro[2].u_macro.memory[a];
            words[3] = g_macro[3].u_macro.memory[a];
            for (int s = 0; s < 4; s++) begin
                if (words[s] !== after_words[256 * s + a]) begin
                    errors++;
                    if (errors <= 8) begin
                        $display("stream %0d address %0d: got %h", s, a, words[s]);
                        $display("                     model %h", after_words[256 * s + a]);
                    end
                end
            end
        end
        for (int l = 0; l < LANES; l++) begin
            $display("lane %0d: pair_cycles %0d, rotator clock %0d edges (%0d expected), %0d outside F1 and I1, %0d in F2",
                     l, pair_cycles[l], rotator_edges[l], expected_edges[l], rotator_strays[l], rotator_f2[l]);
            if (pair_cycles[l] > 16'(PAIR_LIMIT) || (l < int'(ltf_count) && pair_cycles[l] == 16'd0)
                || (l >= int'(ltf_count) && pair_cycles[l] != 16'd0)) begin
                errors++;
            end
            if (rotator_edges[l] != expected_edges[l] || rotator_strays[l] != 0) begin
                $display("rotator clock of lane %0d: %0d edges, expected %0d, with %0d outside F1 and I1",
                         l, rotator_edges[l], expected_edges[l], rotator_strays[l]);
                errors++;
            end
        end
        $display("LTF count %0d, window start %0d length %0d: done after %0d cycles, %0d errors so far",
                 ltf_count, win_start, win_len, cycles, errors);
    endtask

    initial begin
        string second;

        if (!$value$plusargs("dir=%s", folder)) begin
            $display("BENCH FAIL: give +dir=");
            $finish;
        end
        collisions = 0;
        strays = 0;
        errors = 0;
        rotator_edges = '{default: 0};
        expected_edges = '{default: 0};
        rotator_strays = '{default: 0};
        rotator_f2 = '{default: 0};
        rst = 1'b1;
        start = 1'b0;
        ltf_count = 3'd1;
        repeat (4) @(posedge clk);
        #0.1 rst = 1'b0;

        run_case(folder);

        // A second run without reset, to catch state left over from the first
        if ($value$plusargs("again=%s", second)) begin
            run_case(second);
        end

        $display("%0d errors, %0d collisions, %0d stray accesses", errors, collisions, strays);
        if (errors != 0 || collisions != 0 || strays != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
