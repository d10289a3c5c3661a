// Two-stage synchronizer model with one cycle of random extra latency
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;
    logic [WIDTH-1:0] late;

    // A changed input is taken one edge late at random, as a first stage
    // that resolves to the old value would.
    always @(posedge clk) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            if (data_in[bit_index] !== stage1[bit_index] && !late[bit_index] && $urandom_range(1) == 1) begin
                late[bit_index] <= 1'b1;
            end else begin
                stage1[bit_index] <= data_in[bit_index];
                late[bit_index] <= 1'b0;
            end
        end
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
