// In-place derotation of the captured LTF symbols 1 to L - 1.
//
// Symbol n is rotated by theta_n as soon as its phase is final and the unit is
// free, so all but the last symbol are done while capture still runs. We read
// one word of macro n every two cycles, pass its four samples through two
// rotators in two cycles, and write the rotated word back to the same address
// nine cycles after its read. Symbol 0 is the reference and is never touched.
// The datapath is despread's (read registers, stream 0's phase table,
// rotators and tone stages), which is free until despread starts, so this
// unit only sequences it.
module derotate (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic [2:0]        ltf_count,
    input  logic [3:0][9:0]   theta,
    input  logic [3:0]        theta_valid,
    output logic [3:0]        mem_ce,
    output logic [3:0]        mem_we,
    output logic [3:0][7:0]   mem_addr,
    output logic [3:0]        active,
    output logic              done,

    // despread's datapath
    output logic              rotate,
    output logic [9:0]        rotate_phase,
    output logic [3:0]        rotate_load,
    output logic [3:0]        rotate_select,
    output logic              rotate_odd
);

    localparam int ROTATOR_LATENCY = 4;

    // Schedule in cycles after a symbol begins. The phase table and the digit
    // register need three cycles, and the first read waits two cycles after
    // active rises so that a registered owner select is in place.
    localparam int READ_FIRST = 2;
    localparam int SAMPLE_FIRST = READ_FIRST + 3;
    localparam int RESULT_FIRST = SAMPLE_FIRST + ROTATOR_LATENCY;
    localparam int WRITE_FIRST = RESULT_FIRST + 2;
    localparam int READ_LAST = READ_FIRST + 2 * 255;
    localparam int WRITE_LAST = WRITE_FIRST + 2 * 255;
    localparam int LAST_STEP = WRITE_LAST + 1;

    // Symbol sequence
    logic [2:0] symbols;
    logic [1:0] symbol;
    logic [3:1] symbol_select;
    logic       waiting;
    logic       running;
    logic [9:0] step;
    logic       begin_symbol;
    logic       finish_symbol;
    logic       more_symbols;

    // start must come with the phase unit's start, which clears the valid bits
    // on the same edge, so that no bit of the last run is taken.
    assign begin_symbol = waiting && theta_valid[symbol];
    assign finish_symbol = running && step == 10'(LAST_STEP);
    assign more_symbols = 3'(symbol) + 3'd1 < symbols;

    // Macro 0 holds the reference symbol, so its port bits are constant zero
    logic [3:1] working;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
            running <= 1'b0;
            working <= '0;
            done <= 1'b0;
        end else if (start) begin
            waiting <= ltf_count > 3'd1;
            running <= 1'b0;
            working <= '0;
            done <= ltf_count <= 3'd1;
        end else begin
            done <= finish_symbol && !more_symbols;
            if (begin_symbol) begin
                waiting <= 1'b0;
                running <= 1'b1;
                working <= symbol_select;
            end else if (finish_symbol) begin
                waiting <= more_symbols;
                running <= 1'b0;
                working <= '0;
            end
        end
    end

    assign active = {working, 1'b0};

    always_ff @(posedge clk) begin
        if (start) begin
            symbols <= ltf_count;
            symbol <= 2'd1;
        end else if (finish_symbol && more_symbols) begin
            symbol <= symbol + 2'd1;
        end
    end

    always_comb begin
        for (int m = 1; m < 4; m++) begin
            symbol_select[m] = symbol == 2'(m);
        end
    end

    always_ff @(posedge clk) begin
        if (begin_symbol) begin
            step <= '0;
        end else if (running) begin
            step <= step + 10'd1;
        end
    end

    // Phase of the symbol, held while it runs
    logic [9:0] phase;

    always_ff @(posedge clk) begin
        if (begin_symbol) begin
            phase <= theta[symbol];
        end
    end

    assign rotate = running;
    assign rotate_phase = phase;

    // Buffer port: reads on even steps, writes on odd steps
    logic       read_command;
    logic       write_command;
    logic [7:0] read_address;
    logic [7:0] write_address;
    logic [7:0] address;

    assign read_command = running && !step[0] && step >= 10'(READ_FIRST) && step <= 10'(READ_LAST);
    assign write_command = running && step[0] && step >= 10'(WRITE_FIRST) && step <= 10'(WRITE_LAST);
    assign read_address = 8'(step[9:1] - 9'(READ_FIRST / 2));
    assign write_address = 8'(step[9:1] - 9'(WRITE_FIRST / 2));

    logic [3:1] chip_enable;
    logic [3:1] write_enable;

    always_ff @(posedge clk) begin
        if (rst || start) begin
            chip_enable <= '0;
            write_enable <= '0;
        end else begin
            chip_enable <= (read_command || write_command) ? symbol_select : 3'b000;
            write_enable <= write_command ? symbol_select : 3'b000;
        end
    end

    assign mem_ce = {chip_enable, 1'b0};
    assign mem_we = {write_enable, 1'b0};

    always_ff @(posedge clk) begin
        address <= read_command ? read_address : write_address;
    end

    // Read word of the macro, loaded in despread in the cycle after the read
    logic [3:1] read_pending;

    always_ff @(posedge clk) begin
        for (int m = 1; m < 4; m++) begin
            read_pending[m] <= chip_enable[m] && !write_enable[m];
        end
    end

    assign rotate_load = {read_pending, 1'b0};
    assign rotate_select = {working, 1'b0};
    assign rotate_odd = step[0];

    for (genvar m = 0; m < 4; m++) begin : g_port
        assign mem_addr[m] = address;
    end

endmodule
