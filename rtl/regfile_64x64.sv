// 64 x 64 register file wrapper, both ports on one clock
module regfile_64x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    // Each port's clock runs only in cycles that use that port
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

    macro_gate_check u_read_check (
        .clk       (clk),
        .gated_clk (read_clk),
        .test_mode (test_mode),
        .access    (read_enable)
    );

    macro_gate_check u_write_check (
        .clk       (clk),
        .gated_clk (write_clk),
        .test_mode (test_mode),
        .access    (write_enable)
    );

endmodule
