// Reset synchronizer, three stages, active-high output
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic rst
);

    logic [2:0] stage;

    // Assertion and release both pass the stages, so every register sees the
    // reset on one edge. The flops have no asynchronous clear because the
    // kit's scan flops have none.
    always_ff @(posedge clk) begin
        stage <= {stage[1:0], ~reset_n};
    end

    // Scan takes the reset straight from the pin
    assign rst = test_mode ? ~reset_n : stage[2];

endmodule
