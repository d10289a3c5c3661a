// Readout unit bench with random backpressure
`timescale 1ns/1ps

module tb_readout;

    localparam int MAX_NDPS = 16;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = !clk;

    string        folder;
    int           seed;
    logic [31:0]  configs [MAX_NDPS];
    logic [127:0] images [MAX_NDPS * 1024];
    logic [256:0] expected [MAX_NDPS * 512];
    logic [31:0]  counts [1];

    logic              start;
    logic [2:0]        ltf_count;
    logic [3:0]        buf_ce;
    logic [3:0]        buf_we;
    logic [3:0][7:0]   buf_addr;
    logic [3:0][127:0] buf_wdata;
    logic [3:0][127:0] buf_rdata;
    logic [255:0]      m_axis_tdata;
    logic              m_axis_tlast;
    logic              m_axis_tvalid;
    logic              m_axis_tready;
    logic              done;

    readout dut (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .ltf_count     (ltf_count),
        .buf_ce        (buf_ce),
        .buf_we        (buf_we),
        .buf_addr      (buf_addr),
        .buf_wdata     (buf_wdata),
        .buf_rdata     (buf_rdata),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .done          (done)
    );

    // Buffer model with read data valid only after the edge that took the read
    logic [127:0] memory [4][256];
    int           image_base;
    logic         load_image;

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
        if (load_image) begin
            for (int s = 0; s < 4; s++)
                for (int a = 0; a < 256; a++)
                    memory[s][a] <= images[image_base + 256 * s + a];
        end
    end

    // Sink with a ready pattern per NDP
    // A random pattern draws ready each cycle with the NDP's rate. A scripted
    // pattern holds ready high except on every seventh beat, which it stalls on
    // its first offer: by one cycle on even steps of seven and by two to seven
    // cycles on odd ones, so that both lengths fall on every beat of a group.
    int   ready_rate;
    logic scripted;
    logic random_ready;
    int   script_index;
    int   stalled_for;
    int   stall_length;

    always_ff @(posedge clk) begin
        if (rst)
            random_ready <= 1'b0;
        else
            random_ready <= $urandom_range(99) < ready_rate;
    end

    always_comb begin
        stall_length = 0;
        if ((beat_at % 512) % 7 == 0)
            stall_length = ((beat_at % 512) / 7) % 2 == 0 ? 1 : 2 + ((beat_at % 512) / 14 + script_index) % 6;
    end

    assign m_axis_tready = scripted ? !(m_axis_tvalid && stalled_for < stall_length) : random_ready;

    always_ff @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready)
            stalled_for <= 0;
        else if (m_axis_tvalid)
            stalled_for <= stalled_for + 1;
    end

    int   errors;
    int   monitor_errors = 0;
    int   beat_at = 0;
    int   beat_end;
    int   beat_count;
    int   idle_cycles = 0;
    int   stall_cycles = 0;
    int   cycle = 0;
    int   first_cycle;
    int   last_cycle;
    int   reads = 0;
    int   dones = 0;
    logic held_valid = 1'b0;
    logic reset_seen;
    logic [256:0] held_beat;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        // The output register clears on the first edge of the reset
        reset_seen <= rst;
        if (rst && reset_seen && m_axis_tvalid) begin
            $display("FAIL: m_axis_tvalid high in reset");
            monitor_errors <= monitor_errors + 1;
        end
        if (buf_ce != 4'd0)
            reads <= reads + 1;
        if (buf_we != 4'd0) begin
            $display("FAIL: readout writes the buffer");
            monitor_errors <= monitor_errors + 1;
        end
        if (done)
            dones <= dones + 1;

        // A stalled beat must hold still
        held_valid <= m_axis_tvalid && !m_axis_tready && !rst;
        held_beat <= {m_axis_tlast, m_axis_tdata};
        if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== held_beat)) begin
            $display("FAIL: stalled beat changed");
            monitor_errors <= monitor_errors + 1;
        end

        // Between the first and the last beat of an NDP, a cycle with ready
        // high and no beat is a bubble of the readout.
        if (!rst && beat_at > beat_end - 512 && beat_at < beat_end) begin
            if (m_axis_tready && !m_axis_tvalid)
                idle_cycles <= idle_cycles + 1;
            if (m_axis_tvalid && !m_axis_tready)
                stall_cycles <= stall_cycles + 1;
        end

        if (m_axis_tvalid && m_axis_tready) begin
            if (beat_at >= beat_end) begin
                $display("FAIL: extra beat");
                monitor_errors <= monitor_errors + 1;
            end else if ({m_axis_tlast, m_axis_tdata} !== expected[beat_at % beat_count]) begin
                if (errors < 5)
                    $display("FAIL: beat %0d is %h, model %h", beat_at % 512, {m_axis_tlast, m_axis_tdata},
                             expected[beat_at % beat_count]);
                monitor_errors <= monitor_errors + 1;
            end
            if (beat_at % 512 == 0)
                first_cycle <= cycle;
            last_cycle <= cycle;
            beat_at <= beat_at + 1;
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
        int waited;
        int start_cycle;
        int dones_before;
        int reads_before;
        int idle_before;
        int stalls_before;
        int rates [4];

        if (!$value$plusargs("vectors=%s", folder))
            folder = "vectors";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $readmemh({folder, "/ro_counts.hex"}, counts);
        $readmemh({folder, "/ro_config.hex"}, configs);
        $readmemh({folder, "/ro_image.hex"}, images);
        $readmemh({folder, "/ro_beats.hex"}, expected);
        ndp_count = int'(counts[0]);
        if (ndp_count == 0 || $isunknown(counts[0]))
            $fatal(1, "FAIL: no vectors in %s", folder);
        if (ndp_count > MAX_NDPS)
            $fatal(1, "FAIL: more vectors than the bench holds");

        rates = '{100, 60, 90, 15};
        beat_count = 512 * ndp_count;
        scripted = 1'b0;
        script_index = 0;
        start = 1'b0;
        ltf_count = 3'd1;
        load_image = 1'b0;
        image_base = 0;
        ready_rate = 100;
        errors = 0;
        beat_end = 0;

        // Stalled output through reset
        wait_cycles(4);
        rst = 1'b0;
        wait_cycles(2);

        // Each NDP runs once with random ready and once with scripted stalls.
        for (int r = 0; r < 2 * ndp_count; r++) begin
            int i;
            i = r % ndp_count;
            image_base = 1024 * i;
            load_image = 1'b1;
            wait_cycles(1);
            load_image = 1'b0;
            scripted = r >= ndp_count;
            script_index = i;
            ready_rate = rates[i % 4];
            ltf_count = 3'(configs[i][2:0]);
            beat_end = 512 * (r + 1);
            dones_before = dones;
            reads_before = reads;
            idle_before = idle_cycles;
            stalls_before = stall_cycles;

            start = 1'b1;
            start_cycle = cycle;
            wait_cycles(1);
            start = 1'b0;

            waited = 0;
            while (!done && waited < 20000) begin
                wait_cycles(1);
                waited++;
            end
            if (!done)
                fail($sformatf("NDP %0d: no done", r));
            if (beat_at != beat_end)
                fail($sformatf("NDP %0d: %0d beats, expected 512", r, beat_at - 512 * r));
            if (dones != dones_before)
                fail($sformatf("NDP %0d: early done", r));
            $display("NDP %0d: ltf %0d, %s, first beat %0d cycles after start,", r, configs[i][2:0],
                     scripted ? "scripted stalls" : $sformatf("ready %0d%%", ready_rate),
                     first_cycle - start_cycle);
            $display("  512 beats in %0d cycles, %0d reads, %0d stall cycles, %0d idle cycles with ready high",
                     last_cycle - first_cycle + 1, reads - reads_before, stall_cycles - stalls_before,
                     idle_cycles - idle_before);
            if (idle_cycles != idle_before)
                fail($sformatf("NDP %0d: %0d idle cycles with ready high", r, idle_cycles - idle_before));
            if (last_cycle - first_cycle + 1 != 512 + stall_cycles - stalls_before)
                fail($sformatf("NDP %0d: %0d cycles for 512 beats and %0d stall cycles", r,
                               last_cycle - first_cycle + 1, stall_cycles - stalls_before));
            if (scripted && stall_cycles - stalls_before < 73)
                fail($sformatf("NDP %0d: only %0d scripted stall cycles", r, stall_cycles - stalls_before));
            if (!scripted && ready_rate == 100 && last_cycle - first_cycle + 1 != 512)
                fail($sformatf("NDP %0d: not one beat a cycle with ready high", r));
            if (reads - reads_before != 256)
                fail($sformatf("NDP %0d: %0d reads, expected 256", r, reads - reads_before));
            wait_cycles(r % 2 == 0 ? 0 : 7);
        end
        scripted = 1'b0;

        // Reset in mid-NDP with the output stalled
        image_base = 0;
        load_image = 1'b1;
        wait_cycles(1);
        load_image = 1'b0;
        ltf_count = 3'd4;
        ready_rate = 0;
        beat_end = beat_at + 512;
        start = 1'b1;
        wait_cycles(1);
        start = 1'b0;
        wait_cycles(30);
        if (!m_axis_tvalid)
            fail("no beat before the reset");
        rst = 1'b1;
        wait_cycles(3);
        rst = 1'b0;
        wait_cycles(1);
        if (m_axis_tvalid || buf_ce != 4'd0)
            fail("output or reads still active after reset");

        errors += monitor_errors;
        if (errors == 0)
            $display("PASS tb_readout: %0d NDPs", ndp_count);
        else
            $display("FAIL tb_readout: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_readout: watchdog");
        $finish;
    end

endmodule
