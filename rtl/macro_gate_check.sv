// Simulation check of a macro clock gate
module macro_gate_check (
    input  logic clk,
    input  logic gated_clk,
    input  logic test_mode,
    input  logic access
);

`ifndef SYNTHESIS

    // In functional mode every edge that the gate passes must carry an access,
    // and every access must get an edge. Edges are counted on both clocks and
    // compared half a cycle later. Unknown enables before reset are not counted.
    int unsigned accesses = 0;
    int unsigned edges = 0;

    always @(posedge clk) begin
        if (test_mode === 1'b0 && access === 1'b1) begin
            accesses <= accesses + 1;
        end
    end

    always @(posedge gated_clk) begin
        if (test_mode === 1'b0 && !$isunknown(access)) begin
            assert (access === 1'b1)
                else $error("%m: macro clock edge without an access");
            if (access === 1'b1) begin
                edges <= edges + 1;
            end
        end
    end

    always @(negedge clk) begin
        assert (accesses == edges)
            else $error("%m: %0d accesses but %0d macro clock edges", accesses, edges);
    end
`endif

endmodule
