// Sequencer, lane clock gate and lane sequencer, wired as in the top level
module lane_cycles_unit #(
    parameter bit MUTANT = 1'b0
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           test_mode,
    input  logic           start_req,
    input  logic           done_ack,
    input  logic [2:0]     config_ltf_count,
    input  logic [3:0][9:0] config_csd,
    input  logic [8:0]     config_window_start,
    input  logic [9:0]     config_window_length,
    input  logic [511:0]   config_ltf_sign,
    input  logic           capture_done,
    input  logic           format_error,
    input  logic [15:0]    discard_count,
    input  logic           last_tone,
    input  logic           phase_done,
    input  logic           derotate_done,
    input  logic           despread_done,
    input  logic           readout_done,
    input  logic           s_axis_tvalid,
    input  logic           s_axis_tready,
    input  logic           s_axis_tlast,
    input  logic [1:0]     s_axis_tuser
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
    logic             discard_clear;
    logic             phase_start;
    logic             despread_start;
    logic             lane_start;
    logic             lane_done;
    logic [15:0]      pair_cycles;
    logic             readout_start;
    logic [1:0]       buffer_owner;
    logic             capture_active;
    logic             phase_active;
    logic             despread_active;
    logic             lane_active;
    logic             readout_active;
    logic             buffer_active;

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
        .discard_count        (discard_count),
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

    // Lane clock
    logic lane_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_active || rst),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    // Lane sequencer
    logic [1:0]      lane_buf_sel;
    logic            lane_buf_ce;
    logic            lane_buf_we;
    logic [7:0]      lane_buf_addr;
    logic            lane_read_request;
    logic [6:0]      lane_read_quad;
    logic            lane_write_request;
    logic [6:0]      lane_write_quad;
    logic            lane_stage_from_rotators;
    logic            lane_transpose_in_start;
    logic            lane_transpose_in_from_buffer;
    logic            lane_engine_start;
    logic            lane_engine_from_transpose;
    logic            lane_sixteen_point;
    logic            lane_sigma_negative;
    logic [1:0]      lane_scale;
    logic            lane_window_enable;
    logic [8:0]      lane_window_start;
    logic [9:0]      lane_window_length;
    logic [3:0]      lane_window_row;
    logic [2:0]      lane_window_step;
    logic            lane_transpose_out_start;
    logic [3:0][9:0] lane_rotator_phase;

    if (MUTANT) begin : g_lane
        lane_ctrl_mutant #(
            .LANE  (0),
            .LANES (1)
        ) u_ctrl (
            .clk                      (lane_clk),
            .rst                      (rst),
            .start                    (lane_start),
            .ltf_count                (ltf_count),
            .win_start                (window_start),
            .win_len                  (window_length),
            .buf_sel                  (lane_buf_sel),
            .buf_ce                   (lane_buf_ce),
            .buf_we                   (lane_buf_we),
            .buf_addr                 (lane_buf_addr),
            .read_request             (lane_read_request),
            .read_quad                (lane_read_quad),
            .write_request            (lane_write_request),
            .write_quad               (lane_write_quad),
            .stage_from_rotators      (lane_stage_from_rotators),
            .transpose_in_start       (lane_transpose_in_start),
            .transpose_in_from_buffer (lane_transpose_in_from_buffer),
            .engine_start             (lane_engine_start),
            .engine_from_transpose    (lane_engine_from_transpose),
            .sixteen_point            (lane_sixteen_point),
            .sigma_negative           (lane_sigma_negative),
            .scale                    (lane_scale),
            .window_enable            (lane_window_enable),
            .window_start             (lane_window_start),
            .window_length            (lane_window_length),
            .window_row               (lane_window_row),
            .window_step              (lane_window_step),
            .transpose_out_start      (lane_transpose_out_start),
            .rotator_phase            (lane_rotator_phase),
            .done                     (lane_done),
            .pair_cycles              (pair_cycles)
        );
    end else begin : g_lane
        lane_ctrl #(
            .LANE  (0),
            .LANES (1)
        ) u_ctrl (
            .clk                      (lane_clk),
            .rst                      (rst),
            .start                    (lane_start),
            .ltf_count                (ltf_count),
            .win_start                (window_start),
            .win_len                  (window_length),
            .buf_sel                  (lane_buf_sel),
            .buf_ce                   (lane_buf_ce),
            .buf_we                   (lane_buf_we),
            .buf_addr                 (lane_buf_addr),
            .read_request             (lane_read_request),
            .read_quad                (lane_read_quad),
            .write_request            (lane_write_request),
            .write_quad               (lane_write_quad),
            .stage_from_rotators      (lane_stage_from_rotators),
            .transpose_in_start       (lane_transpose_in_start),
            .transpose_in_from_buffer (lane_transpose_in_from_buffer),
            .engine_start             (lane_engine_start),
            .engine_from_transpose    (lane_engine_from_transpose),
            .sixteen_point            (lane_sixteen_point),
            .sigma_negative           (lane_sigma_negative),
            .scale                    (lane_scale),
            .window_enable            (lane_window_enable),
            .window_start             (lane_window_start),
            .window_length            (lane_window_length),
            .window_row               (lane_window_row),
            .window_step              (lane_window_step),
            .transpose_out_start      (lane_transpose_out_start),
            .rotator_phase            (lane_rotator_phase),
            .done                     (lane_done),
            .pair_cycles              (pair_cycles)
        );
    end

endmodule
