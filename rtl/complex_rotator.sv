// Rotation of a complex sample by a Q15 phase-table coefficient (cos, sin),
// rounded by 2^(SHIFT + extra_shift) and saturated to 16 bits
module complex_rotator #(
    parameter int WIDTH = 16,
    parameter int SHIFT = 15
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    input  logic signed [15:0]      cosine,
    input  logic signed [15:0]      sine,
    input  logic [1:0]              extra_shift,  // 0 to 2
    output logic                    out_valid,
    output logic signed [15:0]      out_i,
    output logic signed [15:0]      out_q
);

    // Cycles from sample and coefficient to result
    localparam int LATENCY = 4;

    logic [25:0][2:0] digits;

    rotator_digits u_digits (
        .clk    (clk),
        .cosine (cosine),
        .sine   (sine),
        .digits (digits)
    );

    rotator_core #(
        .WIDTH (WIDTH),
        .SHIFT (SHIFT)
    ) u_core (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .digits      (digits),
        .extra_shift (extra_shift),
        .out_valid   (out_valid),
        .out_i       (out_i),
        .out_q       (out_q)
    );

endmodule
