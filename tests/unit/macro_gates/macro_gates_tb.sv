// Macro wrappers under random traffic, against reference arrays
`timescale 1ns / 1ps

module macro_gates_tb;

    localparam int FUNCTIONAL_CYCLES = 4000;
    localparam int TEST_MODE_CYCLES = 1000;
    localparam int UNKNOWN_CYCLES = 4;

    logic clk = 1'b0;
    logic test_mode = 1'b0;

    always #0.5 clk = ~clk;

    int unsigned seed = 1;
    int unsigned failures = 0;
    int unsigned reads_checked = 0;
    logic        driving = 1'b0;

    // Single-port RAM
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_address;
    logic [127:0] ram_write_data;
    logic [127:0] ram_read_data;

    ram_256x128 u_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (ram_ce),
        .write_enable (ram_we),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_read_data)
    );

    // Register files
    logic        wide_read_enable;
    logic [6:0]  wide_read_address;
    logic [63:0] wide_read_data;
    logic        wide_write_enable;
    logic [6:0]  wide_write_address;
    logic [63:0] wide_write_data;

    regfile_128x64 u_wide (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (wide_read_enable),
        .read_address  (wide_read_address),
        .read_data     (wide_read_data),
        .write_enable  (wide_write_enable),
        .write_address (wide_write_address),
        .write_data    (wide_write_data)
    );

    logic        narrow_read_enable;
    logic [5:0]  narrow_read_address;
    logic [63:0] narrow_read_data;
    logic        narrow_write_enable;
    logic [5:0]  narrow_write_address;
    logic [63:0] narrow_write_data;

    regfile_64x64 u_narrow (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (narrow_read_enable),
        .read_address  (narrow_read_address),
        .read_data     (narrow_read_data),
        .write_enable  (narrow_write_enable),
        .write_address (narrow_write_address),
        .write_data    (narrow_write_data)
    );

    // Reference arrays and the read data each wrapper must hold
    logic [127:0] ram_reference [256];
    bit           ram_known [256];
    logic [63:0]  wide_reference [128];
    bit           wide_known [128];
    logic [63:0]  narrow_reference [64];
    bit           narrow_known [64];

    logic [127:0] ram_expected;
    bit           ram_expected_known = 1'b0;
    logic [63:0]  wide_expected;
    bit           wide_expected_known = 1'b0;
    logic [63:0]  narrow_expected;
    bit           narrow_expected_known = 1'b0;

    initial begin
        for (int a = 0; a < 256; a++) ram_known[a] = 1'b0;
        for (int a = 0; a < 128; a++) wide_known[a] = 1'b0;
        for (int a = 0; a < 64; a++) narrow_known[a] = 1'b0;
    end

    // One random sequence for the whole bench, so that the seed sets every draw
    int random_state;

    function automatic logic [31:0] draw();
        return $random(random_state);
    endfunction

    function automatic int unsigned draw_below(input int unsigned limit);
        return draw() % limit;
    endfunction

    function automatic logic [127:0] random_word();
        return {draw(), draw(), draw(), draw()};
    endfunction

    // Accesses come in runs, so the gates see long idle stretches as well as
    // back-to-back enables.
    int unsigned busy_percent = 50;

    always @(posedge clk) begin
        logic       wide_write;
        logic [6:0] wide_write_at;
        logic [6:0] wide_read_at;
        logic       narrow_write;
        logic [5:0] narrow_write_at;
        logic [5:0] narrow_read_at;

        if (driving) begin
            if (draw_below(100) < 3) begin
                busy_percent <= draw_below(101);
            end

            // Reference follows the enables of the edge that ends now
            if (ram_ce === 1'b1) begin
                ram_expected <= ram_reference[ram_address];
                ram_expected_known <= ram_known[ram_address];
                if (ram_we === 1'b1) begin
                    ram_reference[ram_address] <= ram_write_data;
                    ram_known[ram_address] <= 1'b1;
                end
            end
            if (wide_read_enable === 1'b1) begin
                wide_expected <= wide_reference[wide_read_address];
                wide_expected_known <= wide_known[wide_read_address];
            end
            if (wide_write_enable === 1'b1) begin
                wide_reference[wide_write_address] <= wide_write_data;
                wide_known[wide_write_address] <= 1'b1;
            end
            if (narrow_read_enable === 1'b1) begin
                narrow_expected <= narrow_reference[narrow_read_address];
                narrow_expected_known <= narrow_known[narrow_read_address];
            end
            if (narrow_write_enable === 1'b1) begin
                narrow_reference[narrow_write_address] <= narrow_write_data;
                narrow_known[narrow_write_address] <= 1'b1;
            end

            // Next cycle's port values. A register file read of the address
            // written on the same edge is moved on by one, since the two-clock
            // macros do not define it.
            ram_ce <= draw_below(100) < busy_percent;
            ram_we <= draw_below(2);
            ram_address <= (draw_below(4) == 0) ? ram_address : 8'(draw());
            ram_write_data <= random_word();

            wide_write = draw_below(100) < busy_percent;
            wide_write_at = 7'(draw());
            wide_read_at = (draw_below(4) == 0) ? wide_write_address : 7'(draw());
            if (wide_write && wide_read_at == wide_write_at) wide_read_at++;
            wide_read_enable <= draw_below(100) < busy_percent;
            wide_read_address <= wide_read_at;
            wide_write_enable <= wide_write;
            wide_write_address <= wide_write_at;
            wide_write_data <= 64'(random_word());

            narrow_write = draw_below(100) < busy_percent;
            narrow_write_at = 6'(draw());
            narrow_read_at = (draw_below(4) == 0) ? narrow_write_address : 6'(draw());
            if (narrow_write && narrow_read_at == narrow_write_at) narrow_read_at++;
            narrow_read_enable <= draw_below(100) < busy_percent;
            narrow_read_address <= narrow_read_at;
            narrow_write_enable <= narrow_write;
            narrow_write_address <= narrow_write_at;
            narrow_write_data <= 64'(random_word());
        end
    end

    // Read data, checked in the middle of every cycle
    task automatic compare(input string name, input logic [127:0] got, input logic [127:0] expected);
        reads_checked++;
        if (got !== expected) begin
            failures++;
            if (failures <= 10) begin
                $display("ERROR %0t: %s read data %h, expected %h", $time, name, got, expected);
            end
        end
    endtask

    always @(negedge clk) begin
        if (driving) begin
            if (ram_expected_known) compare("ram_256x128", ram_read_data, ram_expected);
            if (wide_expected_known) compare("regfile_128x64", 128'(wide_read_data), 128'(wide_expected));
            if (narrow_expected_known) compare("regfile_64x64", 128'(narrow_read_data), 128'(narrow_expected));
        end
    end

    // Macro clock edges in test mode, where every gate must stay open
    int unsigned test_cycles = 0;
    int unsigned test_edges [5] = '{default: 0};

    always @(posedge clk) if (test_mode === 1'b1) test_cycles++;
    always @(posedge u_ram.macro_clk) if (test_mode === 1'b1) test_edges[0]++;
    always @(posedge u_wide.read_clk) if (test_mode === 1'b1) test_edges[1]++;
    always @(posedge u_wide.write_clk) if (test_mode === 1'b1) test_edges[2]++;
    always @(posedge u_narrow.read_clk) if (test_mode === 1'b1) test_edges[3]++;
    always @(posedge u_narrow.write_clk) if (test_mode === 1'b1) test_edges[4]++;

    // Accesses in functional mode, to show that each wrapper's check counted
    // the same traffic
    int unsigned accesses [5] = '{default: 0};

    always @(posedge clk) begin
        if (test_mode === 1'b0) begin
            if (ram_ce === 1'b1) accesses[0]++;
            if (wide_read_enable === 1'b1) accesses[1]++;
            if (wide_write_enable === 1'b1) accesses[2]++;
            if (narrow_read_enable === 1'b1) accesses[3]++;
            if (narrow_write_enable === 1'b1) accesses[4]++;
        end
    end

    task automatic counted(input string name, input int unsigned checked, input int unsigned driven);
        if (checked != driven || driven == 0) begin
            failures++;
            $display("ERROR %s: its check counted %0d accesses, the bench drove %0d", name, checked, driven);
        end else begin
            $display("%s: %0d accesses counted", name, checked);
        end
    endtask

    // Sequence
    initial begin
        void'($value$plusargs("seed=%d", seed));
        random_state = seed;

        // Unknown enables before the first driven cycle, as before a reset
        {ram_ce, ram_we, ram_address, ram_write_data} = 'x;
        {wide_read_enable, wide_read_address, wide_write_enable, wide_write_address, wide_write_data} = 'x;
        {narrow_read_enable, narrow_read_address, narrow_write_enable, narrow_write_address, narrow_write_data} = 'x;
        repeat (UNKNOWN_CYCLES) @(negedge clk);

        // Functional mode from idle
        {ram_ce, ram_we, ram_address, ram_write_data} = '0;
        {wide_read_enable, wide_read_address, wide_write_enable, wide_write_address, wide_write_data} = '0;
        {narrow_read_enable, narrow_read_address, narrow_write_enable, narrow_write_address, narrow_write_data} = '0;
        @(negedge clk);
        driving = 1'b1;
        repeat (FUNCTIONAL_CYCLES) @(negedge clk);

        // Test mode, then functional mode once more
        test_mode = 1'b1;
        repeat (TEST_MODE_CYCLES) @(negedge clk);
        test_mode = 1'b0;
        repeat (FUNCTIONAL_CYCLES) @(negedge clk);
        driving = 1'b0;
        @(negedge clk);

        for (int n = 0; n < 5; n++) begin
            if (test_edges[n] != test_cycles) begin
                failures++;
                $display("ERROR gated clock %0d passed %0d of %0d edges in test mode", n, test_edges[n], test_cycles);
            end
        end
        $display("test mode: %0d cycles, every gated clock passed %0d, %0d, %0d, %0d, %0d edges",
                 test_cycles, test_edges[0], test_edges[1], test_edges[2], test_edges[3], test_edges[4]);

        counted("ram_256x128", u_ram.u_check.accesses, accesses[0]);
        counted("regfile_128x64 read", u_wide.u_read_check.accesses, accesses[1]);
        counted("regfile_128x64 write", u_wide.u_write_check.accesses, accesses[2]);
        counted("regfile_64x64 read", u_narrow.u_read_check.accesses, accesses[3]);
        counted("regfile_64x64 write", u_narrow.u_write_check.accesses, accesses[4]);

        $display("%0d read data checks, %0d failures", reads_checked, failures);
        if (reads_checked < 1000) begin
            failures++;
            $display("ERROR too few read data checks");
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
