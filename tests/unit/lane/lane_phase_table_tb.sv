// Lane rotator tables against the full phase table, over every phase of F1 and I1
`timescale 1ns / 1ps

module lane_phase_table_tb;

    localparam int LATENCY = 2;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // Tables under test and the full table beside each
    logic [3:0][9:0]  phase;
    logic [3:0][9:0]  reference_phase;
    logic [3:0][15:0] cosine;
    logic [3:0][15:0] sine;
    logic [3:0][15:0] reference_cosine;
    logic [3:0][15:0] reference_sine;

    for (genvar t = 0; t < 4; t++) begin : g_table
        lane_phase_table #(
            .ROTATOR (t)
        ) u_table (
            .clk    (clk),
            .phase  (phase[t]),
            .cosine (cosine[t]),
            .sine   (sine[t])
        );

        phase_rom u_reference (
            .clk    (clk),
            .phase  (reference_phase[t]),
            .cosine (reference_cosine[t]),
            .sine   (reference_sine[t])
        );
    end

    // +corrupt gives the full table a neighbouring phase, which must fail
    int corrupt;
    int checked;
    int errors;
    logic [LATENCY:0] valid;

    initial begin
        corrupt = $test$plusargs("corrupt") ? 2 : 0;
        checked = 0;
        errors = 0;
        valid = '0;
        phase = '0;
        reference_phase = '0;
        for (int negate = 0; negate < 2; negate++) begin
            for (int row = 0; row < 16; row++) begin
                for (int group = 0; group < 8; group++) begin
                    @(negedge clk);
                    for (int t = 0; t < 4; t++) begin
                        logic [9:0] angle;
                        angle = 10'(2 * row * (4 * group + t));
                        phase[t] = negate != 0 ? 10'd0 - angle : angle;
                        reference_phase[t] = phase[t] + 10'(corrupt);
                    end
                    valid[0] = 1'b1;
                end
            end
        end
        @(negedge clk);
        valid[0] = 1'b0;
        repeat (LATENCY + 1) @(negedge clk);
        if (errors == 0 && checked == 4 * 256) begin
            $display("%0d phases checked", checked);
            $display("BENCH PASS");
        end else begin
            $display("%0d phases checked, %0d mismatches", checked, errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    always @(posedge clk) begin
        valid[LATENCY:1] <= valid[LATENCY-1:0];
        if (valid[LATENCY]) begin
            for (int t = 0; t < 4; t++) begin
                checked++;
                if (cosine[t] !== reference_cosine[t] || sine[t] !== reference_sine[t]) begin
                    errors++;
                end
            end
        end
    end

endmodule
