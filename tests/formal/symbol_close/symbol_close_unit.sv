// Sequencer, capture and phase clock gates, capture and common phase, wired as in the top level
module symbol_close_unit #(
    parameter bit MUTANT = 1'b0
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_mode,
    input  logic              start_req,
    input  logic              done_ack,
    input  logic [2:0]        config_ltf_count,
    input  logic [3:0][9:0]   config_csd,
    input  logic [8:0]        config_window_start,
    input  logic [9:0]        config_window_length,
    input  logic [511:0]      config_ltf_sign,
    input  logic              derotate_done,
    input  logic              despread_done,
    input  logic              lane_done,
    input  logic [15:0]       pair_cycles,
    input  logic              readout_done,
    input  logic [63:0]       s_axis_tdata,
    input  logic [1:0]        s_axis_tuser,
    input  logic              s_axis_tlast,
    input  logic              s_axis_tvalid,
    input  logic [3:0][127:0] buffer_rdata
);

    // Sequencer
    logic             start_ack;
    logic             done_req;
    logic [1:0]       done_error;
    logic [15:0]      done_discards;
    logic [23:0]      done_ndp_cycles;
    logic [15:0]      done_lane_cycles;
    logic             core_busy;
    logic [2:0]       ltf_count;
    logic [3:0][9:0]  csd;
    logic [8:0]       window_start;
    logic [9:0]       window_length;
    logic [511:0]     ltf_sign;
    logic             capture_arm;
    logic             capture_done;
    logic             format_error;
    logic [15:0]      discards;
    logic             discard_clear;
    logic             last_tone;
    logic             phase_start;
    logic             phase_done;
    logic             despread_start;
    logic             lane_start;
    logic             readout_start;
    logic [1:0]       buffer_owner;
    logic             capture_active;
    logic             phase_active;
    logic             despread_active;
    logic             lane_active;
    logic             readout_active;
    logic             buffer_active;
    logic             s_axis_tready;

    core_ctrl #(
        .LANES (1)
    ) u_ctrl (
        .clk                  (clk),
        .rst                  (rst),
        .start_req            (start_req),
        .start_ack            (start_ack),
        .config_ltf_count     (config_ltf_count),
        .config_csd           (config_csd),
        .config_window_start  (config_window_start),
        .config_window_length (config_window_length),
        .config_ltf_sign      (config_ltf_sign),
        .done_req             (done_req),
        .done_ack             (done_ack),
        .done_error           (done_error),
        .done_discards        (done_discards),
        .done_ndp_cycles      (done_ndp_cycles),
        .done_lane_cycles     (done_lane_cycles),
        .core_busy            (core_busy),
        .ltf_count            (ltf_count),
        .csd                  (csd),
        .window_start         (window_start),
        .window_length        (window_length),
        .ltf_sign             (ltf_sign),
        .capture_arm          (capture_arm),
        .capture_done         (capture_done),
        .format_error         (format_error),
        .discard_count        (discards),
        .discard_clear        (discard_clear),
        .last_tone            (last_tone),
        .phase_start          (phase_start),
        .phase_done           (phase_done),
        .derotate_done        (derotate_done),
        .despread_start       (despread_start),
        .despread_done        (despread_done),
        .lane_start           (lane_start),
        .lane_done            (lane_done),
        .pair_cycles          (pair_cycles),
        .readout_start        (readout_start),
        .readout_done         (readout_done),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tuser         (s_axis_tuser),
        .buffer_owner         (buffer_owner),
        .capture_active       (capture_active),
        .phase_active         (phase_active),
        .despread_active      (despread_active),
        .lane_active          (lane_active),
        .readout_active       (readout_active),
        .buffer_active        (buffer_active)
    );

    // Unit clocks
    logic capture_clk;
    logic phase_clk;

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_active || rst),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    clock_gate u_gate_phase (
        .clk         (clk),
        .enable      (phase_active || rst),
        .test_enable (test_mode),
        .gated_clk   (phase_clk)
    );

    // Capture
    logic [3:0]       capture_ce;
    logic [3:0]       capture_we;
    logic [3:0][7:0]  capture_addr;
    logic [3:0][127:0] capture_wdata;
    logic             pilot_valid;
    logic [1:0]       pilot_sym;
    logic [1:0][31:0] pilot_y0;
    logic [1:0][31:0] pilot_yn;
    logic             sym_end;
    logic [1:0]       sym_end_index;

    capture u_capture (
        .clk           (capture_clk),
        .rst           (rst),
        .arm           (capture_arm),
        .ltf_count     (ltf_count),
        .ltf_sign      (ltf_sign),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .buf_ce        (capture_ce),
        .buf_we        (capture_we),
        .buf_addr      (capture_addr),
        .buf_wdata     (capture_wdata),
        .buf_rdata     (buffer_rdata),
        .pilot_valid   (pilot_valid),
        .pilot_sym     (pilot_sym),
        .pilot_y0      (pilot_y0),
        .pilot_yn      (pilot_yn),
        .sym_end       (sym_end),
        .sym_end_index (sym_end_index),
        .cap_done      (capture_done),
        .fmt_error     (format_error),
        .last_tone     (last_tone),
        .discard_clear (discard_clear),
        .discards      (discards)
    );

    // Common phase
    logic [3:0][9:0] theta;
    logic [3:0]      theta_valid;

    if (MUTANT) begin : g_phase
        phase_mutant u_phase (
            .clk           (phase_clk),
            .rst           (rst),
            .start         (phase_start),
            .ltf_count     (ltf_count),
            .pilot_valid   (pilot_valid),
            .pilot_sym     (pilot_sym),
            .pilot_y0      (pilot_y0),
            .pilot_yn      (pilot_yn),
            .sym_end       (sym_end),
            .sym_end_index (sym_end_index),
            .theta         (theta),
            .theta_valid   (theta_valid),
            .done          (phase_done)
        );
    end else begin : g_phase
        phase u_phase (
            .clk           (phase_clk),
            .rst           (rst),
            .start         (phase_start),
            .ltf_count     (ltf_count),
            .pilot_valid   (pilot_valid),
            .pilot_sym     (pilot_sym),
            .pilot_y0      (pilot_y0),
            .pilot_yn      (pilot_yn),
            .sym_end       (sym_end),
            .sym_end_index (sym_end_index),
            .theta         (theta),
            .theta_valid   (theta_valid),
            .done          (phase_done)
        );
    end

endmodule
