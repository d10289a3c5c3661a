// Signed product from radix-4 digits that the caller has already encoded
module booth_product #(
    parameter int WIDTH = 16,
    parameter int DIGITS = 4
) (
    input  logic signed [WIDTH-1:0]          data,
    input  logic [DIGITS-1:0][2:0]           digits,
    output logic signed [WIDTH+2*DIGITS:0]   product
);

    localparam int PRODUCT_WIDTH = WIDTH + 2 * DIGITS + 1;

    // Digit bits: [2] negative, [1] two, [0] one
    logic signed [PRODUCT_WIDTH-1:0] rows [DIGITS];
    logic [PRODUCT_WIDTH-1:0]        corrections;

    for (genvar i = 0; i < DIGITS; i++) begin : g_row
        logic signed [WIDTH:0] magnitude;
        logic signed [WIDTH:0] selected;

        assign magnitude = digits[i][0] ? (WIDTH + 1)'(data) : (digits[i][1] ? {data, 1'b0} : '0);
        assign selected = digits[i][2] ? ~magnitude : magnitude;
        assign rows[i] = PRODUCT_WIDTH'(selected) <<< (2 * i);
    end

    // The +1 of each inverted row
    always_comb begin
        corrections = '0;
        for (int i = 0; i < DIGITS; i++) begin
            corrections[2*i] = digits[i][2];
        end
    end

    always_comb begin
        product = corrections;
        for (int i = 0; i < DIGITS; i++) begin
            product = product + rows[i];
        end
    end

endmodule
