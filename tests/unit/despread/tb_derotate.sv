// Unit bench of the derotate unit on four buffer macros
`timescale 1ns / 1ps

module tb_derotate;

    localparam int TIMEOUT = 5000;

    logic              clk = 1'b0;
    logic              rst;
    logic              start;
    logic [2:0]        ltf_count;
    logic [3:0][9:0]   theta;
    logic [3:0]        theta_valid;
    logic [3:0]        mem_ce;
    logic [3:0]        mem_we;
    logic [3:0][7:0]   mem_addr;
    logic [3:0][127:0] mem_wdata;
    logic [3:0][127:0] mem_rdata;
    logic [3:0]        active;
    logic              done;
    logic              rotate;
    logic [9:0]        rotate_phase;
    logic [3:0]        rotate_load;
    logic [3:0]        rotate_select;
    logic              rotate_odd;
    logic [127:0]      rotate_word;
    logic [3:0]        despread_ce;
    logic              despread_done;

    always #0.5 clk = ~clk;

    derotate u_dut (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .ltf_count     (ltf_count),
        .theta         (theta),
        .theta_valid   (theta_valid),
        .mem_ce        (mem_ce),
        .mem_we        (mem_we),
        .mem_addr      (mem_addr),
        .active        (active),
        .done          (done),
        .rotate        (rotate),
        .rotate_phase  (rotate_phase),
        .rotate_load   (rotate_load),
        .rotate_select (rotate_select),
        .rotate_odd    (rotate_odd)
    );

    assign mem_wdata = {4{rotate_word}};

    // Despread stays idle and lends its datapath
    despread u_despread (
        .clk           (clk),
        .streams_clk   (clk),
        .rst           (rst),
        .start         (1'b0),
        .ltf_count     (3'd4),
        .csd           ('0),
        .mem_ce        (despread_ce),
        .mem_we        (),
        .mem_addr      (),
        .mem_wdata     (),
        .mem_rdata     (mem_rdata),
        .done          (despread_done),
        .rotate        (rotate),
        .rotate_phase  (rotate_phase),
        .rotate_load   (rotate_load),
        .rotate_select (rotate_select),
        .rotate_odd    (rotate_odd),
        .rotate_word   (rotate_word)
    );

    string        folder;
    logic [127:0] original [4][256];
    logic [127:0] expected [4][256];
    logic [11:0]  config_words [5];
    int           errors = 0;
    int           symbols;
    bit           checking = 1'b0;
    int           reads [4];
    int           writes [4];
    bit           was_read [4][256];
    bit           was_written [4][256];
    int           valid_cycle [4];
    int           first_access [4];
    int           last_access [4];
    int           cycle = 0;
    int           done_cycle;
    int           done_pulses = 0;
    logic [3:0]   active_before;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR %s", message);
        end
    endtask

    // Macros. The port is held off during reset, as the buffer does, because
    // the unit's registers are unknown until the first reset edge.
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
    end

    task automatic load_macros();
        for (int a = 0; a < 256; a++) begin
            g_ram[0].u_ram.u_macro.memory[a] = original[0][a];
            g_ram[1].u_ram.u_macro.memory[a] = original[1][a];
            g_ram[2].u_ram.u_macro.memory[a] = original[2][a];
            g_ram[3].u_ram.u_macro.memory[a] = original[3][a];
        end
    endtask

    function automatic logic [127:0] final_word(input int n, input int a);
        case (n)
            0: return g_ram[0].u_ram.u_macro.memory[a];
            1: return g_ram[1].u_ram.u_macro.memory[a];
            2: return g_ram[2].u_ram.u_macro.memory[a];
            default: return g_ram[3].u_ram.u_macro.memory[a];
        endcase
    endfunction

    // Access checks on every edge of the checked run
    always @(posedge clk) begin
        cycle <= cycle + 1;
        active_before <= active;
        if (!rst && (despread_ce !== 4'b0000 || despread_done !== 1'b0)) begin
            fail("idle despread enabled a macro or signalled done");
        end
        if (checking && !rst) begin
            if ($countones(active) > 1) begin
                fail($sformatf("active %b names more than one macro", active));
            end
            if (done === 1'b1) begin
                done_pulses++;
                done_cycle = cycle;
            end
            for (int n = 0; n < 4; n++) begin
                if (!mem_ce[n]) begin
                    continue;
                end
                if (n == 0 || n >= symbols) begin
                    fail($sformatf("macro %0d accessed", n));
                    continue;
                end
                if (!active[n] || !active_before[n]) begin
                    fail($sformatf("macro %0d accessed without active in this and the previous cycle", n));
                end
                if (valid_cycle[n] < 0 || cycle <= valid_cycle[n]) begin
                    fail($sformatf("macro %0d accessed before its phase was valid", n));
                end
                if (first_access[n] < 0) begin
                    first_access[n] = cycle;
                end
                last_access[n] = cycle;
                if (mem_we[n]) begin
                    writes[n]++;
                    if (was_written[n][mem_addr[n]]) begin
                        fail($sformatf("macro %0d address %0d written twice", n, mem_addr[n]));
                    end
                    if (!was_read[n][mem_addr[n]]) begin
                        fail($sformatf("macro %0d address %0d written before it was read", n, mem_addr[n]));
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
                    was_read[n][mem_addr[n]] = 1'b1;
                end
            end
        end
    end

    // Start pulse, as the capture's arm: the phase unit clears its valid bits
    // on the same edge, so they still show the last run during the pulse.
    task automatic pulse_start(input logic [2:0] count);
        ltf_count = count;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        theta_valid = 4'b0001;
        theta = {$urandom, $urandom};
        ltf_count = 3'($urandom);
    endtask

    initial begin
        int seed;
        int wait_cycles;
        int target;
        int next_symbol;
        logic [9:0] true_theta [4];

        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int n = 0; n < 4; n++) begin
            logic [127:0] words [256];
            $readmemh($sformatf("%s/before%0d.hex", folder, n), words);
            for (int a = 0; a < 256; a++) begin
                original[n][a] = words[a];
            end
            $readmemh($sformatf("%s/after%0d.hex", folder, n), words);
            for (int a = 0; a < 256; a++) begin
                expected[n][a] = words[a];
            end
        end
        $readmemh($sformatf("%s/config.hex", folder), config_words);
        symbols = int'(config_words[0]);
        for (int n = 0; n < 4; n++) begin
            true_theta[n] = config_words[1+n][9:0];
            valid_cycle[n] = -1;
            first_access[n] = -1;
            last_access[n] = -1;
        end

        // Inputs change on the falling edge
        rst = 1'b1;
        start = 1'b0;
        ltf_count = 3'd1;
        theta = '0;
        theta_valid = '0;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        if (mem_ce !== 4'b0000 || active !== 4'b0000 || done !== 1'b0) begin
            fail("buffer port, active or done set after reset");
        end

        // A run that a new start cuts short: the unit must stop at once
        pulse_start(3'd4);
        theta_valid = 4'b0011;
        repeat ($urandom_range(30, 400)) @(negedge clk);
        theta_valid = 4'b1111;

        // The checked run, from the captured image. The last access of the
        // cut run lands on the start edge, so the image is loaded after it.
        pulse_start(3'(symbols));
        load_macros();
        checking = 1'b1;
        valid_cycle[0] = cycle;
        next_symbol = 1;
        target = cycle + $urandom_range(0, 600);
        wait_cycles = 0;
        while (wait_cycles < TIMEOUT && (done_pulses == 0 || next_symbol < symbols)) begin
            if (next_symbol < symbols && cycle >= target) begin
                theta[next_symbol] = true_theta[next_symbol];
                theta_valid[next_symbol] = 1'b1;
                valid_cycle[next_symbol] = cycle;
                next_symbol++;
                target = cycle + (($urandom_range(0, 3) == 0) ? 0 : $urandom_range(0, 1200));
            end
            @(negedge clk);
            wait_cycles++;
        end
        repeat (30) @(negedge clk);
        checking = 1'b0;

        if (done_pulses != 1) begin
            fail($sformatf("%0d done pulses", done_pulses));
        end
        if (symbols == 1 && done_cycle > valid_cycle[0] + 2) begin
            fail("no immediate done for one symbol");
        end
        for (int n = 1; n < symbols; n++) begin
            if (last_access[n] >= done_cycle) begin
                fail($sformatf("done before the last write of macro %0d", n));
            end
            if (n > 1 && first_access[n] <= last_access[n-1]) begin
                fail($sformatf("macro %0d started before macro %0d finished", n, n - 1));
            end
        end
        for (int n = 0; n < 4; n++) begin
            int count;
            count = (n >= 1 && n < symbols) ? 256 : 0;
            if (reads[n] != count || writes[n] != count) begin
                fail($sformatf("macro %0d had %0d reads and %0d writes, expected %0d each", n,
                               reads[n], writes[n], count));
            end
            for (int a = 0; a < 256; a++) begin
                if (final_word(n, a) !== expected[n][a]) begin
                    fail($sformatf("macro %0d address %0d holds %h, expected %h", n, a, final_word(n, a),
                                   expected[n][a]));
                end
            end
        end

        $display("derotate LTF count %0d: %0d symbols checked, done %0d cycles after the last phase",
                 symbols, symbols - 1, done_cycle - valid_cycle[symbols-1]);
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
