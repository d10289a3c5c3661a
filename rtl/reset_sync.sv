// Reset synchronizer, three stages, active-high output
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic rst
);

    logic [2:0] stage;
    logic       test_mode_n;

    // Assertion and release both pass the stages, so every register sees the
    // reset on one edge. The flops have no asynchronous clear because the
    // kit's scan flops have none. The stages carry the pin's level, low in reset.
    always_ff @(posedge clk) begin
        stage <= {stage[1:0], reset_n};
    end

    assign test_mode_n = ~test_mode;

    // Scan takes the reset straight from the pin. The select is a kit cell that
    // synthesis keeps, so with test_mode held low the pin reaches no register
    // but the first stage; merged into the reset logic it would reach them all.
    AOI22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (reset_n),
        .B1 (test_mode_n),
        .B2 (stage[2]),
        .Y  (rst)
    );

endmodule
