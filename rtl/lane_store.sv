// Lane store: one vector of 512 samples in three two-port register files.
//
// A quad is four samples that every pass moves in one cycle. Samples 0 and 1
// of quad q sit in the 128 x 64 file at address q, samples 2 and 3 in one of
// the 64 x 64 files, chosen by the top bit of q, at the low six bits. Each
// cycle can therefore read one quad and write another. Requests are
// registered here, so the macros see flip-flops on every input pin, and read
// data is registered on every output before the bank select.
module lane_store (
    input  logic             clk,
    input  logic             test_mode,
    input  logic             read_request,
    input  logic [6:0]       read_quad,
    output logic [3:0][31:0] read_data,
    input  logic             write_request,
    input  logic [6:0]       write_quad,
    input  logic [3:0][31:0] write_data,
    output logic [3:0][31:0] staged_data
);

    // Request registers
    logic       read_low;
    logic       read_upper_first;
    logic       read_upper_second;
    logic [6:0] read_address;
    logic       write_low;
    logic       write_upper_first;
    logic       write_upper_second;
    logic [6:0] write_address;

    // The staged write data is held as its complement, so the flops drive the
    // macro pins and the stream write bus from their inverted outputs
    logic [3:0][31:0] staged_data_n;

    always_ff @(posedge clk) begin
        read_low <= read_request;
        read_upper_first <= read_request & ~read_quad[6];
        read_upper_second <= read_request & read_quad[6];
        read_address <= read_quad;
        write_low <= write_request;
        write_upper_first <= write_request & ~write_quad[6];
        write_upper_second <= write_request & write_quad[6];
        write_address <= write_quad;
        staged_data_n <= ~write_data;
    end

    assign staged_data = ~staged_data_n;

    // Macros
    logic [63:0] low_data;
    logic [63:0] upper_first_data;
    logic [63:0] upper_second_data;

    regfile_128x64 u_low (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_low),
        .read_address  (read_address),
        .read_data     (low_data),
        .write_enable  (write_low),
        .write_address (write_address),
        .write_data    ({staged_data[1], staged_data[0]})
    );

    regfile_64x64 u_upper_first (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_upper_first),
        .read_address  (read_address[5:0]),
        .read_data     (upper_first_data),
        .write_enable  (write_upper_first),
        .write_address (write_address[5:0]),
        .write_data    ({staged_data[3], staged_data[2]})
    );

    regfile_64x64 u_upper_second (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_upper_second),
        .read_address  (read_address[5:0]),
        .read_data     (upper_second_data),
        .write_enable  (write_upper_second),
        .write_address (write_address[5:0]),
        .write_data    ({staged_data[3], staged_data[2]})
    );

    // Read data registers and bank select
    logic [1:0]  bank_line;
    logic [63:0] low_q;
    logic [63:0] upper_first_q;
    logic [63:0] upper_second_q;

    always_ff @(posedge clk) begin
        bank_line <= {bank_line[0], read_address[6]};
        low_q <= low_data;
        upper_first_q <= upper_first_data;
        upper_second_q <= upper_second_data;
    end

    assign read_data[0] = low_q[31:0];
    assign read_data[1] = low_q[63:32];
    assign read_data[2] = bank_line[1] ? upper_second_q[31:0] : upper_first_q[31:0];
    assign read_data[3] = bank_line[1] ? upper_second_q[63:32] : upper_first_q[63:32];

endmodule
