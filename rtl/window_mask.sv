// Tap window for the four outputs of one 32-point transform cycle
//
// Output lane d holds tap n = row + 16 (step + 8 d); it is kept when
// (n - start) mod 512 < length. Outside the windowed pass all taps are kept.
module window_mask (
    input  logic       clk,
    input  logic       enable,
    input  logic [8:0] start,
    input  logic [9:0] length,
    input  logic [3:0] row,
    input  logic [2:0] step,
    output logic [3:0] keep
);

    logic [8:0] base;

    assign base = {2'b00, step, row} - start;

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            logic [8:0] offset;
            offset = {base[8:7] + 2'(d), base[6:0]};
            keep[d] <= !enable || ({1'b0, offset} < length);
        end
    end

endmodule
