// Rotation of a complex sample by a Q15 phase-table coefficient (cos, sin),
// rounded by 2^(SHIFT + extra_shift) and saturated to 16 bits
module complex_rotator #(
    parameter int WIDTH = 16,
    parameter int SHIFT = 15,
    parameter int MAX_EXTRA_SHIFT = 0
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    input  logic signed [15:0]      cosine,
    input  logic signed [15:0]      sine,
    input  logic [1:0]              extra_shift,
    output logic                    out_valid,
    output logic signed [15:0]      out_i,
    output logic signed [15:0]      out_q
);

    // Cycles from sample and coefficient to result
    localparam int LATENCY = 4;

    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];

    logic [7:0][2:0] cos_digits;
    logic [8:0][2:0] difference_digits;
    logic [8:0][2:0] total_digits;

    rotator_digits u_digits (
        .clk               (clk),
        .cosine            (cosine),
        .sine              (sine),
        .cos_digits        (cos_digits),
        .difference_digits (difference_digits),
        .total_digits      (total_digits)
    );

    rotator_core #(
        .WIDTH           (WIDTH),
        .SHIFT           (SHIFT),
        .MAX_EXTRA_SHIFT (MAX_EXTRA_SHIFT)
    ) u_core (
        .clk               (clk),
        .in_i              (in_i),
        .in_q              (in_q),
        .extra_shift       (extra_shift),
        .cos_digits        (cos_digits),
        .difference_digits (difference_digits),
        .total_digits      (total_digits),
        .out_i             (out_i),
        .out_q             (out_q)
    );

endmodule
