// Sounding NDP channel estimator, top level
module chest #(
    parameter int LANES = 1
) (
    // core clock and input stream
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  s_axis_tdata,
    input  logic [1:0]   s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // output stream
    output logic [255:0] m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // APB and interrupt
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [7:0]   paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         irq,

    // test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Resets
    logic rst;
    logic apb_rst;

    reset_sync u_reset_core (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    reset_sync u_reset_apb (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .rst       (apb_rst)
    );

    // Core levels into the APB domain
    logic core_busy;
    logic core_busy_sync;
    logic core_reset_sync;

    sync_2ff u_sync_core_busy (
        .clk      (pclk),
        .data_in  (core_busy),
        .data_out (core_busy_sync)
    );

    sync_2ff u_sync_core_reset (
        .clk      (pclk),
        .data_in  (rst),
        .data_out (core_reset_sync)
    );

    // Crossing signals and configuration
    logic            start_req;
    logic            start_ack;
    logic            done_req;
    logic            done_ack;
    logic [1:0]      done_error;
    logic [15:0]     done_discards;
    logic [23:0]     done_ndp_cycles;
    logic [15:0]     done_lane_cycles;
    logic            done_full_scale;
    logic [2:0]      config_ltf_count;
    logic [3:0][9:0] config_csd;
    logic [8:0]      config_window_start;
    logic [9:0]      config_window_length;
    logic [511:0]    config_ltf_sign;

    // APB registers
    apb_regs #(
        .LANES (LANES)
    ) u_apb (
        .pclk             (pclk),
        .rst              (apb_rst),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .irq              (irq),
        .start_req        (start_req),
        .start_ack        (start_ack),
        .done_req         (done_req),
        .done_ack         (done_ack),
        .done_error       (done_error),
        .done_discards    (done_discards),
        .done_ndp_cycles  (done_ndp_cycles),
        .done_lane_cycles (done_lane_cycles),
        .done_full_scale  (done_full_scale),
        .core_busy_sync   (core_busy_sync),
        .core_reset_sync  (core_reset_sync),
        .ltf_count        (config_ltf_count),
        .csd              (config_csd),
        .window_start     (config_window_start),
        .window_length    (config_window_length),
        .ltf_sign         (config_ltf_sign)
    );

    // Sequencer
    logic                   capture_arm;
    logic                   capture_done;
    logic                   format_error;
    logic [15:0]            discards;
    logic                   discard_clear;
    logic                   last_tone;
    logic                   phase_start;
    logic                   phase_done;
    logic                   derotate_done;
    logic                   despread_start;
    logic                   despread_done;
    logic                   lane_start;
    logic [LANES-1:0]       lane_done;
    logic [LANES-1:0][15:0] pair_cycles;
    logic                   readout_start;
    logic                   readout_done;
    logic                   readout_full_scale;
    logic [1:0]             buffer_owner;
    logic                   capture_active;
    logic                   phase_active;
    logic                   despread_active;
    logic                   lane_active;
    logic                   readout_active;
    logic                   buffer_active;
    logic [2:0]             ltf_count;
    logic [3:0][9:0]        csd;
    logic [8:0]             window_start;
    logic [9:0]             window_length;
    logic [511:0]           ltf_sign;

    core_ctrl #(
        .LANES (LANES)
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
        .done_full_scale      (done_full_scale),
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
        .readout_full_scale   (readout_full_scale),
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
    // Each enable includes the core reset, so gated registers see it.
    logic capture_clk;
    logic phase_clk;
    logic despread_clk;
    logic readout_clk;
    logic buffer_clk;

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

    // Derotation runs on part of despread's datapath, so that part's clock also
    // runs while derotation works on a symbol. It stops with the phase clock, so
    // that after a format error the borrowed datapath holds its state just as
    // derotation does. The rest of despread has a clock of its own.
    logic rotate;
    logic despread_streams_clk;

    clock_gate u_gate_despread (
        .clk         (clk),
        .enable      (despread_active || (rotate && phase_active) || rst),
        .test_enable (test_mode),
        .gated_clk   (despread_clk)
    );

    clock_gate u_gate_despread_streams (
        .clk         (clk),
        .enable      (despread_active || rst),
        .test_enable (test_mode),
        .gated_clk   (despread_streams_clk)
    );

    clock_gate u_gate_readout (
        .clk         (clk),
        .enable      (readout_active || rst),
        .test_enable (test_mode),
        .gated_clk   (readout_clk)
    );

    clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_active || rst),
        .test_enable (test_mode),
        .gated_clk   (buffer_clk)
    );

    // Buffer ports
    logic [3:0]              capture_ce;
    logic [3:0]              capture_we;
    logic [3:0][7:0]         capture_addr;
    logic [3:0][127:0]       capture_wdata;
    logic [3:0]              despread_ce;
    logic [3:0]              despread_we;
    logic [3:0][7:0]         despread_addr;
    logic [3:0][127:0]       despread_wdata;
    logic [3:0]              derotate_active;
    logic [3:0]              derotate_ce;
    logic [3:0]              derotate_we;
    logic [3:0][7:0]         derotate_addr;
    logic [3:0][127:0]       derotate_wdata;
    logic [LANES-1:0][1:0]   lane_select;
    logic [LANES-1:0]        lane_ce;
    logic [LANES-1:0]        lane_we;
    logic [LANES-1:0][7:0]   lane_addr;
    logic [LANES-1:0][127:0] lane_wdata;
    logic [LANES-1:0][127:0] lane_rdata;
    logic [3:0]              readout_ce;
    logic [3:0][7:0]         readout_addr;
    logic [3:0][127:0]       buffer_rdata;

    buffer #(
        .LANES (LANES)
    ) u_buffer (
        .clk            (buffer_clk),
        .rst            (rst),
        .test_mode      (test_mode),
        .owner          (buffer_owner),
        .capture_ce     (capture_ce),
        .capture_we     (capture_we),
        .capture_addr   (capture_addr),
        .capture_wdata  (capture_wdata),
        .derotate_active (derotate_active),
        .derotate_ce    (derotate_ce),
        .derotate_we    (derotate_we),
        .derotate_addr  (derotate_addr),
        .derotate_wdata (derotate_wdata),
        .despread_ce    (despread_ce),
        .despread_we    (despread_we),
        .despread_addr  (despread_addr),
        .despread_wdata (despread_wdata),
        .lane_select    (lane_select),
        .lane_ce        (lane_ce),
        .lane_we        (lane_we),
        .lane_addr      (lane_addr),
        .lane_wdata     (lane_wdata),
        .lane_rdata     (lane_rdata),
        .readout_ce     (readout_ce),
        .readout_addr   (readout_addr),
        .rdata          (buffer_rdata)
    );

    // Capture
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

    // Derotation in place
    // Symbol n turns in its own macro as soon as its phase is known, while
    // later symbols are still being captured; it shares the phase clock.
    logic [9:0]   rotate_phase;
    logic [3:0]   rotate_load;
    logic [3:0]   rotate_select;
    logic         rotate_odd;
    logic [127:0] rotate_word;

    derotate u_derotate (
        .clk           (phase_clk),
        .rst           (rst),
        .start         (phase_start),
        .ltf_count     (ltf_count),
        .theta         (theta),
        .theta_valid   (theta_valid),
        .mem_ce        (derotate_ce),
        .mem_we        (derotate_we),
        .mem_addr      (derotate_addr),
        .active        (derotate_active),
        .done          (derotate_done),
        .rotate        (rotate),
        .rotate_phase  (rotate_phase),
        .rotate_load   (rotate_load),
        .rotate_select (rotate_select),
        .rotate_odd    (rotate_odd)
    );

    assign derotate_wdata = {4{rotate_word}};

    // Despread
    despread u_despread (
        .clk           (despread_clk),
        .streams_clk   (despread_streams_clk),
        .rst           (rst),
        .start         (despread_start),
        .ltf_count     (ltf_count),
        .csd           (csd),
        .mem_ce        (despread_ce),
        .mem_we        (despread_we),
        .mem_addr      (despread_addr),
        .mem_wdata     (despread_wdata),
        .mem_rdata     (buffer_rdata),
        .done          (despread_done),
        .rotate        (rotate),
        .rotate_phase  (rotate_phase),
        .rotate_load   (rotate_load),
        .rotate_select (rotate_select),
        .rotate_odd    (rotate_odd),
        .rotate_word   (rotate_word)
    );

    // Denoise lanes
    for (genvar index = 0; index < LANES; index++) begin : u_lane
        logic lane_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_active || rst),
            .test_enable (test_mode),
            .gated_clk   (lane_clk)
        );

        lane #(
            .LANE  (index),
            .LANES (LANES)
        ) u_unit (
            .clk          (lane_clk),
            .rst          (rst),
            .test_mode    (test_mode),
            .start        (lane_start),
            .ltf_count    (ltf_count),
            .win_start    (window_start),
            .win_len      (window_length),
            .buf_sel      (lane_select[index]),
            .buf_ce       (lane_ce[index]),
            .buf_we       (lane_we[index]),
            .buf_addr     (lane_addr[index]),
            .buf_wdata    (lane_wdata[index]),
            .buf_rdata    (lane_rdata[index]),
            .done         (lane_done[index]),
            .pair_cycles  (pair_cycles[index])
        );
    end

    // Readout
    readout u_readout (
        .clk           (readout_clk),
        .rst           (rst),
        .start         (readout_start),
        .ltf_count     (ltf_count),
        .buf_ce        (readout_ce),
        .buf_we        (),
        .buf_addr      (readout_addr),
        .buf_wdata     (),
        .buf_rdata     (buffer_rdata),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .done          (readout_done),
        .full_scale    (readout_full_scale)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
