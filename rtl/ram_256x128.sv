// 256 x 128 single-port SRAM wrapper
module ram_256x128 (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // The macro draws power on every clock edge, enabled or not, so its clock
    // runs only in cycles that access it.
    logic macro_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (test_mode),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    macro_gate_check u_check (
        .clk       (clk),
        .gated_clk (macro_clk),
        .test_mode (test_mode),
        .access    (chip_enable)
    );

endmodule
