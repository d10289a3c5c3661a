// Corner-turn buffer: four single-port macros and their port multiplexers.
// The sequencer's owner code picks capture, despread, lanes or readout for
// every macro, through one-hot selects registered here so that each select
// drives one macro's pins only. During capture the derotation unit takes
// the macros it reports active. Lane L reaches the macros of its streams
// (macro m belongs to lane m mod LANES) and reads back the macro it last read.
module buffer #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    test_mode,
    input  logic [1:0]              owner,

    // capture
    input  logic [3:0]              capture_ce,
    input  logic [3:0]              capture_we,
    input  logic [3:0][7:0]         capture_addr,
    input  logic [3:0][127:0]       capture_wdata,

    // derotation, during capture
    input  logic [3:0]              derotate_active,
    input  logic [3:0]              derotate_ce,
    input  logic [3:0]              derotate_we,
    input  logic [3:0][7:0]         derotate_addr,
    input  logic [3:0][127:0]       derotate_wdata,

    // despread
    input  logic [3:0]              despread_ce,
    input  logic [3:0]              despread_we,
    input  logic [3:0][7:0]         despread_addr,
    input  logic [3:0][127:0]       despread_wdata,

    // lanes, one macro each at a time
    input  logic [LANES-1:0][1:0]   lane_select,
    input  logic [LANES-1:0]        lane_ce,
    input  logic [LANES-1:0]        lane_we,
    input  logic [LANES-1:0][7:0]   lane_addr,
    input  logic [LANES-1:0][127:0] lane_wdata,
    output logic [LANES-1:0][127:0] lane_rdata,

    // readout
    input  logic [3:0]              readout_ce,
    input  logic [3:0][7:0]         readout_addr,

    // read data of every macro
    output logic [3:0][127:0]       rdata
);

    logic [3:0]             select_capture;
    logic [3:0]             select_derotate;
    logic [3:0]             select_despread;
    logic [3:0]             select_lanes;
    logic [3:0]             select_readout;
    logic [LANES-1:0][1:0]  lane_read_macro;

    // Owner selects, one copy a macro
    // The selects follow the owner code by one cycle, so the sequencer starts
    // a unit one cycle after it hands that unit the buffer.
    always_ff @(posedge clk) begin
        if (rst) begin
            select_capture  <= 4'b1111;
            select_derotate <= 4'b0000;
            select_despread <= 4'b0000;
            select_lanes    <= 4'b0000;
            select_readout  <= 4'b0000;
        end else begin
            select_capture  <= {4{owner == 2'd0}} & ~derotate_active;
            select_derotate <= {4{owner == 2'd0}} & derotate_active;
            select_despread <= {4{owner == 2'd1}};
            select_lanes    <= {4{owner == 2'd2}};
            select_readout  <= {4{owner == 2'd3}};
        end
    end

`ifndef SYNTHESIS
    // Capture must never enable a macro that derotation has claimed or
    // holds, because its write would be lost or rotated as stale data. The
    // check waits for the first reset, since the start state means nothing.
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert ((capture_ce & (derotate_active | select_derotate)) == 4'b0000)
                else $error("capture enables macro(s) %b while derotation owns them",
                            capture_ce & (derotate_active | select_derotate));
        end
    end
`endif

    // Macros and their input multiplexers
    for (genvar m = 0; m < 4; m++) begin : g_macro
        localparam int LANE = m % LANES;

        logic         lane_hit;
        logic         chip_enable;
        logic         write_enable;
        logic [7:0]   address;
        logic [127:0] write_data;

        assign lane_hit = select_lanes[m] && (lane_select[LANE] == 2'(m));

        assign chip_enable = (select_capture[m] && capture_ce[m])
                          || (select_derotate[m] && derotate_ce[m])
                          || (select_despread[m] && despread_ce[m])
                          || (lane_hit && lane_ce[LANE])
                          || (select_readout[m] && readout_ce[m]);

        assign write_enable = (select_capture[m] && capture_we[m])
                           || (select_derotate[m] && derotate_we[m])
                           || (select_despread[m] && despread_we[m])
                           || (lane_hit && lane_we[LANE]);

        assign address = ({8{select_capture[m]}} & capture_addr[m])
                       | ({8{select_derotate[m]}} & derotate_addr[m])
                       | ({8{select_despread[m]}} & despread_addr[m])
                       | ({8{select_lanes[m]}} & lane_addr[LANE])
                       | ({8{select_readout[m]}} & readout_addr[m]);

        assign write_data = ({128{select_capture[m]}} & capture_wdata[m])
                          | ({128{select_derotate[m]}} & derotate_wdata[m])
                          | ({128{select_despread[m]}} & despread_wdata[m])
                          | ({128{select_lanes[m]}} & lane_wdata[LANE]);

        ram_256x128 u_ram (
            .clk          (clk),
            .test_mode    (test_mode),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (write_data),
            .read_data    (rdata[m])
        );
    end

    // Lane read return
    // The lane's read data passes one AND-OR level after the macro, selected
    // by the macro it addressed on the read edge, before the lane's register.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rst) begin
                lane_read_macro[lane] <= 2'(lane);
            end else if (lane_ce[lane] && !lane_we[lane]) begin
                lane_read_macro[lane] <= lane_select[lane];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_rdata[lane] = '0;
            for (int m = 0; m < 4; m++) begin
                if ((m % LANES == lane) && (lane_read_macro[lane] == 2'(m))) begin
                    lane_rdata[lane] = lane_rdata[lane] | rdata[m];
                end
            end
        end
    end

endmodule
