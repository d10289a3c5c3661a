// Sum of the radix-4 Booth rows of two products and a few addend bits.
//
// Row i of either product starts at bit 2i with its sign bit inverted, which
// turns every sign extension into one constant, and the +1 of a negated row
// comes as a correction bit in its lowest column. The bits are reduced column
// by column with full adders for LEVELS levels and registered, and the few
// rows left are added a cycle later by one carry-propagate sum. The first
// product has eight rows of WIDTH + 2 bits, the second nine of WIDTH + 1.
module booth_product #(
    parameter int WIDTH = 16,
    parameter int FULL = WIDTH + 16,
    parameter logic [FULL-1:0] ADDEND_MASK = '0,
    parameter int LEVELS = 5
) (
    input  logic                  clk,
    input  logic [7:0][WIDTH+1:0] rows_a,
    input  logic [7:0]            corrections_a,
    input  logic [8:0][WIDTH:0]   rows_b,
    input  logic [8:0]            corrections_b,
    input  logic [FULL-1:0]       addend,
    output logic [FULL-1:0]       total
);

    localparam int ROWS_A = 8;
    localparam int ROWS = ROWS_A + 9;

    // Minus 2^(w-1) for each inverted sign bit of a w-bit row. With eight rows
    // of WIDTH + 2 bits and nine of WIDTH + 1 bits this is a single bit.
    localparam logic [FULL-1:0] SIGN_CONSTANT =
        FULL'(-(64'd1 << (WIDTH + 1)) * 64'd21845 - (64'd1 << WIDTH) * 64'd87381);

    function automatic int base_of(input int row);
        return (row < ROWS_A) ? 2 * row : 2 * (row - ROWS_A);
    endfunction

    function automatic int width_of(input int row);
        return (row < ROWS_A) ? WIDTH + 2 : WIDTH + 1;
    endfunction

    function automatic bit covers(input int row, input int column);
        return column >= base_of(row) && column < base_of(row) + width_of(row);
    endfunction

    // Rows below the given one that hold a bit of the column
    function automatic int rows_below(input int column, input int row);
        int count;
        count = 0;
        for (int r = 0; r < row; r++) begin
            if (covers(r, column)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int constants_at(input int column);
        return (SIGN_CONSTANT[column] ? 1 : 0) + (ADDEND_MASK[column] ? 1 : 0);
    endfunction

    function automatic int corrections_at(input int column);
        if (column % 2 != 0) begin
            return 0;
        end
        return ((column < 2 * ROWS_A) ? 1 : 0) + ((column < 2 * (ROWS - ROWS_A)) ? 1 : 0);
    endfunction

    // Column heights before and after each level, and where each column
    // starts in the packed bits of its level
    typedef logic [LEVELS:0][FULL:0][15:0] table_t;

    function automatic table_t column_heights();
        table_t height;
        for (int j = 0; j <= FULL; j++) begin
            height[0][j] = '0;
            if (j < FULL) begin
                height[0][j] = 16'(rows_below(j, ROWS) + corrections_at(j) + constants_at(j));
            end
        end
        for (int l = 0; l < LEVELS; l++) begin
            for (int j = 0; j <= FULL; j++) begin
                height[l+1][j] = '0;
            end
            for (int j = 0; j < FULL; j++) begin
                int adders;
                adders = (height[l][j] > 2) ? int'(height[l][j]) / 3 : 0;
                height[l+1][j] = 16'(int'(height[l+1][j]) + int'(height[l][j]) - 2 * adders);
                if (j + 1 < FULL) begin
                    height[l+1][j+1] = 16'(int'(height[l+1][j+1]) + adders);
                end
            end
        end
        return height;
    endfunction

    function automatic table_t column_offsets(input table_t height);
        table_t offset;
        for (int l = 0; l <= LEVELS; l++) begin
            offset[l][0] = '0;
            for (int j = 0; j < FULL; j++) begin
                offset[l][j+1] = 16'(int'(offset[l][j]) + int'(height[l][j]));
            end
        end
        return offset;
    endfunction

    localparam table_t HEIGHT = column_heights();
    localparam table_t OFFSET = column_offsets(HEIGHT);

    function automatic int adders_in(input int level, input int column);
        if (column < 0) begin
            return 0;
        end
        return (HEIGHT[level][column] > 2) ? int'(HEIGHT[level][column]) / 3 : 0;
    endfunction

    function automatic int tallest(input int level);
        int most;
        most = 0;
        for (int j = 0; j < FULL; j++) begin
            if (int'(HEIGHT[level][j]) > most) begin
                most = int'(HEIGHT[level][j]);
            end
        end
        return most;
    endfunction

    localparam int FIRST_BITS = int'(OFFSET[0][FULL]);
    localparam int CUT_BITS = int'(OFFSET[LEVELS][FULL]);
    localparam int CUT_ROWS = tallest(LEVELS);

    // Bits of each column: rows in order, corrections, sign constant, addend
    logic [FIRST_BITS-1:0] first_bits;

    for (genvar j = 0; j < FULL; j++) begin : g_column
        localparam int START = int'(OFFSET[0][j]);
        localparam int ROW_BITS = rows_below(j, ROWS);

        for (genvar r = 0; r < ROWS; r++) begin : g_row
            if (covers(r, j) && r < ROWS_A) begin : g_a
                assign first_bits[START + rows_below(j, r)] = rows_a[r][j - base_of(r)];
            end else if (covers(r, j)) begin : g_b
                assign first_bits[START + rows_below(j, r)] = rows_b[r - ROWS_A][j - base_of(r)];
            end
        end

        if (j % 2 == 0 && j < 2 * ROWS_A) begin : g_correction_a
            assign first_bits[START + ROW_BITS] = corrections_a[j / 2];
        end

        if (j % 2 == 0 && j < 2 * (ROWS - ROWS_A)) begin : g_correction_b
            assign first_bits[START + ROW_BITS + ((j < 2 * ROWS_A) ? 1 : 0)] = corrections_b[j / 2];
        end

        if (SIGN_CONSTANT[j]) begin : g_sign
            assign first_bits[START + ROW_BITS + corrections_at(j)] = 1'b1;
        end

        if (ADDEND_MASK[j]) begin : g_addend
            assign first_bits[START + ROW_BITS + corrections_at(j) + (SIGN_CONSTANT[j] ? 1 : 0)] = addend[j];
        end
    end

    // Full-adder levels. Each column of the next level holds the carries from
    // the column below, then its own sums, then the bits passed on.
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        logic [FIRST_BITS-1:0] level_in;
        logic [FIRST_BITS-1:0] level_out;

        if (l == 0) begin : g_first
            assign level_in = first_bits;
        end else begin : g_later
            assign level_in = g_level[l-1].level_out;
        end

        for (genvar j = 0; j < FULL; j++) begin : g_column
            localparam int IN = int'(OFFSET[l][j]);
            localparam int OUT = int'(OFFSET[l+1][j]);
            localparam int CARRIES = adders_in(l, j - 1);
            localparam int ADDERS = adders_in(l, j);
            localparam int COUNT = int'(HEIGHT[l][j]);

            for (genvar g = 0; g < ADDERS; g++) begin : g_adder
                logic a;
                logic b;
                logic c;

                assign a = level_in[IN + 3*g];
                assign b = level_in[IN + 3*g + 1];
                assign c = level_in[IN + 3*g + 2];
                assign level_out[OUT + CARRIES + g] = a ^ b ^ c;

                if (j + 1 < FULL) begin : g_carry
                    assign level_out[int'(OFFSET[l+1][j+1]) + g] = (a & b) | (a & c) | (b & c);
                end
            end

            for (genvar r = 3 * ADDERS; r < COUNT; r++) begin : g_pass
                assign level_out[OUT + CARRIES + ADDERS + r - 3 * ADDERS] = level_in[IN + r];
            end
        end

        if (int'(OFFSET[l+1][FULL]) < FIRST_BITS) begin : g_unused
            assign level_out[FIRST_BITS-1:int'(OFFSET[l+1][FULL])] = '0;
        end
    end

    // Cut register, then the remaining rows in one sum
    logic [CUT_BITS-1:0]           cut;
    logic [CUT_ROWS-1:0][FULL-1:0] cut_rows;

    always_ff @(posedge clk) begin
        cut <= g_level[LEVELS-1].level_out[CUT_BITS-1:0];
    end

    for (genvar j = 0; j < FULL; j++) begin : g_unpack
        for (genvar k = 0; k < CUT_ROWS; k++) begin : g_row
            if (k < int'(HEIGHT[LEVELS][j])) begin : g_bit
                assign cut_rows[k][j] = cut[int'(OFFSET[LEVELS][j]) + k];
            end else begin : g_empty
                assign cut_rows[k][j] = 1'b0;
            end
        end
    end

    always_comb begin
        total = '0;
        for (int k = 0; k < CUT_ROWS; k++) begin
            total = total + cut_rows[k];
        end
    end

endmodule
