// Unit bench of the despread unit on four buffer macros
`timescale 1ns / 1ps

module tb_despread;

    localparam int TIMEOUT = 2000;

    logic              clk = 1'b0;
    logic              rst;
    logic              start;
    logic              done;
    logic [2:0]        ltf_count;
    logic [3:0][9:0]   csd;
    logic [3:0]        mem_ce;
    logic [3:0]        mem_we;
    logic [3:0][7:0]   mem_addr;
    logic [3:0][127:0] mem_wdata;
    logic [3:0][127:0] mem_rdata;
    logic              rotate;
    logic [9:0]        rotate_phase;
    logic [3:0]        rotate_load;
    logic [3:0]        rotate_select;
    logic              rotate_odd;

    always #0.5 clk = ~clk;

    despread u_dut (
        .clk           (clk),
        .streams_clk   (clk),
        .rst           (rst),
        .start         (start),
        .ltf_count     (ltf_count),
        .csd           (csd),
        .mem_ce        (mem_ce),
        .mem_we        (mem_we),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_rdata     (mem_rdata),
        .done          (done),
        .rotate        (rotate),
        .rotate_phase  (rotate_phase),
        .rotate_load   (rotate_load),
        .rotate_select (rotate_select),
        .rotate_odd    (rotate_odd),
        .rotate_word   ()
    );

    string        folder;
    logic [127:0] expected [4][256];
    logic [11:0]  config_words [5];
    int           errors = 0;
    int           streams;
    int           reads [4];
    int           writes [4];
    bit           was_read [4][256];
    bit           was_written [4][256];
    bit           check_memory = 1'b0;
    int           checked = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR %s", message);
        end
    endtask

    // Macros, loaded with the captured image. The port is held off during
    // reset, as the buffer does, because the unit's registers are unknown
    // until the first reset edge.
    for (genvar n = 0; n < 4; n++) begin : g_ram
        ram_256x128 u_ram (
            .clk          (clk),
            .test_mode    (1'b0),
            .chip_enable  (mem_ce[n] && rst === 1'b0),
            .write_enable (mem_we[n]),
            .address      (mem_addr[n]),
            .write_data   (mem_wdata[n]),
            .read_data    (mem_rdata[n])
        );

        logic [127:0] final_words [256];

        initial begin
            string path;
            if (!$value$plusargs("case=%s", path)) begin
                $fatal(1, "no +case=FOLDER");
            end
            $readmemh($sformatf("%s/before%0d.hex", path, n), u_ram.u_macro.memory);
            $readmemh($sformatf("%s/after%0d.hex", path, n), final_words);
            for (int a = 0; a < 256; a++) begin
                expected[n][a] = final_words[a];
            end
        end

        // Final image
        initial begin
            wait (check_memory);
            for (int a = 0; a < 256; a++) begin
                if (u_ram.u_macro.memory[a] !== expected[n][a]) begin
                    fail($sformatf("macro %0d address %0d holds %h, expected %h", n, a,
                                   u_ram.u_macro.memory[a], expected[n][a]));
                end
            end
            checked++;
        end
    end

    // Access checks on every edge
    always @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (rst || !mem_ce[n]) begin
                continue;
            end
            if (n >= streams) begin
                fail($sformatf("unused macro %0d accessed", n));
                continue;
            end
            if (mem_we[n]) begin
                writes[n]++;
                if (was_written[n][mem_addr[n]]) begin
                    fail($sformatf("macro %0d address %0d written twice", n, mem_addr[n]));
                end
                if (!was_read[n][mem_addr[n] | 8'd1]) begin
                    fail($sformatf("macro %0d address %0d written before address %0d was read", n,
                                   mem_addr[n], mem_addr[n] | 8'd1));
                end
                if (mem_wdata[n] !== expected[n][mem_addr[n]]) begin
                    fail($sformatf("macro %0d address %0d written %h, expected %h", n, mem_addr[n],
                                   mem_wdata[n], expected[n][mem_addr[n]]));
                end
                was_written[n][mem_addr[n]] = 1'b1;
            end else begin
                reads[n]++;
                if (was_read[n][mem_addr[n]]) begin
                    fail($sformatf("macro %0d address %0d read twice", n, mem_addr[n]));
                end
                if (was_written[n][mem_addr[n]]) begin
                    fail($sformatf("macro %0d address %0d read after its write", n, mem_addr[n]));
                end
                was_read[n][mem_addr[n]] = 1'b1;
            end
        end
    end

    // Run
    initial begin
        int cycles;
        int done_pulses;

        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        $readmemh($sformatf("%s/config.hex", folder), config_words);
        ltf_count = config_words[0][2:0];
        streams = int'(ltf_count);
        for (int s = 0; s < 4; s++) begin
            csd[s] = config_words[1+s][9:0];
        end

        // Inputs change on the falling edge
        rst = 1'b1;
        start = 1'b0;
        rotate = 1'b0;
        rotate_phase = '0;
        rotate_load = '0;
        rotate_select = '0;
        rotate_odd = 1'b0;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        if (mem_ce !== 4'b0000 || done !== 1'b0) begin
            fail("buffer port or done active after reset");
        end

        // A derotation on the shared datapath first, as in the block, which
        // must leave no trace in the despread run
        rotate = 1'b1;
        rotate_phase = 10'($urandom);
        rotate_select = 4'b0001 << $urandom_range(1, 3);
        repeat ($urandom_range(20, 60)) begin
            rotate_load = 4'($urandom) & 4'b1110;
            rotate_odd = !rotate_odd;
            @(negedge clk);
            if (mem_ce !== 4'b0000 || done !== 1'b0) begin
                fail("buffer port or done active during derotation");
            end
        end
        rotate = 1'b0;
        rotate_load = '0;
        rotate_select = '0;
        repeat (3) @(negedge clk);

        // The configuration only counts in the start cycle
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        ltf_count = 3'($urandom);
        csd = {$urandom, $urandom};

        cycles = 0;
        done_pulses = 0;
        while (cycles < TIMEOUT) begin
            @(posedge clk);
            cycles++;
            if (done === 1'b1) begin
                done_pulses++;
                break;
            end
        end
        if (done_pulses == 0) begin
            fail("no done");
        end

        // Nothing after done
        repeat (20) begin
            @(posedge clk);
            if (done !== 1'b0 || mem_ce !== 4'b0000) begin
                fail("activity after done");
            end
        end

        for (int n = 0; n < 4; n++) begin
            int count;
            count = (n < streams) ? 256 : 0;
            if (reads[n] != count || writes[n] != count) begin
                fail($sformatf("macro %0d had %0d reads and %0d writes, expected %0d each", n,
                               reads[n], writes[n], count));
            end
        end

        check_memory = 1'b1;
        wait (checked == 4);

        $display("despread LTF count %0d: done %0d cycles after start", streams, cycles);
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
