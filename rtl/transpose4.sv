// Transpose of 4 x 4 blocks on four lanes, by delays and a rotating switch.
//
// A block brings one row per cycle, row ROWS[t] at block time t, with column
// l of that row on lane l. It leaves one column per cycle, column COLUMNS[k]
// at block time 3 + k, with row r on lane r. Input lane l waits for its
// column's output slot, the switch hands each element to the lane of its
// row, and output lane r waits for the rows that come after r. Twelve
// samples are stored in all.
module transpose4 #(
    parameter int              WIDTH = 32,
    parameter logic [3:0][1:0] ROWS = {2'd3, 2'd2, 2'd1, 2'd0},
    parameter logic [3:0][1:0] COLUMNS = {2'd3, 2'd2, 2'd1, 2'd0}
) (
    input  logic                  clk,
    input  logic                  start,
    input  logic [3:0][WIDTH-1:0] in_data,
    output logic [3:0][WIDTH-1:0] out_data
);

    // Block time at which row r arrives, and slot at which column l leaves
    function automatic int row_time(input int r);
        for (int t = 0; t < 4; t++) begin
            if (ROWS[t] == 2'(r)) begin
                return t;
            end
        end
        return 0;
    endfunction

    function automatic int column_slot(input int l);
        for (int k = 0; k < 4; k++) begin
            if (COLUMNS[k] == 2'(l)) begin
                return k;
            end
        end
        return 0;
    endfunction

    logic [1:0] position;
    logic [1:0] count;

    assign position = start ? 2'd0 : count;

    always_ff @(posedge clk) begin
        count <= position + 2'd1;
    end

    // Lines hold the complement in even stages. The kit's flops have only an
    // inverted output, so alternating stages chain without inverters, and the
    // first stage takes the inverted output of the flop in front.
    function automatic logic [WIDTH-1:0] last_flip(input int delay);
        return ((delay - 1) % 2 == 0) ? '1 : '0;
    endfunction

    // Input delays
    logic [3:0][WIDTH-1:0] delayed;

    for (genvar l = 0; l < 4; l++) begin : g_input
        localparam int DELAY = column_slot(l);

        if (DELAY == 0) begin : g_wire
            assign delayed[l] = in_data[l];
        end else begin : g_line
            logic [WIDTH-1:0] line [DELAY];

            always_ff @(posedge clk) begin
                line[0] <= ~in_data[l];
                for (int i = 1; i < DELAY; i++) begin
                    line[i] <= ~line[i-1];
                end
            end

            assign delayed[l] = line[DELAY-1] ^ last_flip(DELAY);
        end
    end

    // Switch and output delays
    for (genvar r = 0; r < 4; r++) begin : g_output
        localparam int DELAY = 3 - row_time(r);

        logic [1:0]       slot;
        logic [WIDTH-1:0] switched;

        assign slot = position - 2'(row_time(r));
        assign switched = delayed[COLUMNS[slot]];

        if (DELAY == 0) begin : g_wire
            assign out_data[r] = switched;
        end else begin : g_line
            logic [WIDTH-1:0] line [DELAY];

            always_ff @(posedge clk) begin
                line[0] <= ~switched;
                for (int i = 1; i < DELAY; i++) begin
                    line[i] <= ~line[i-1];
                end
            end

            assign out_data[r] = line[DELAY-1] ^ last_flip(DELAY);
        end
    end

endmodule
