// Core sequencer and the core side of the start and done crossings.
// A start request seen through the synchronizer is taken only when the
// previous done handshake has finished, and the configuration is sampled on
// that edge. The units then run one after the other (capture with common
// phase, despread, lanes, readout), each owning the buffer while it runs, and
// a format error from capture ends the NDP early. The done request carries
// the error code, discard count, cycle counters and full-scale flag as held
// data.
module core_ctrl #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst,

    // start crossing
    input  logic                   start_req,
    output logic                   start_ack,

    // configuration from the APB side, held while busy
    input  logic [2:0]             config_ltf_count,
    input  logic [3:0][9:0]        config_csd,
    input  logic [8:0]             config_window_start,
    input  logic [9:0]             config_window_length,
    input  logic [511:0]           config_ltf_sign,

    // done crossing, held data
    output logic                   done_req,
    input  logic                   done_ack,
    output logic [1:0]             done_error,
    output logic [15:0]            done_discards,
    output logic [23:0]            done_ndp_cycles,
    output logic [15:0]            done_lane_cycles,
    output logic                   done_full_scale,
    output logic                   core_busy,

    // sampled configuration
    output logic [2:0]             ltf_count,
    output logic [3:0][9:0]        csd,
    output logic [8:0]             window_start,
    output logic [9:0]             window_length,
    output logic [511:0]           ltf_sign,

    // capture and common phase
    output logic                   capture_arm,
    input  logic                   capture_done,
    input  logic                   format_error,
    input  logic [15:0]            discard_count,
    output logic                   discard_clear,
    input  logic                   last_tone,
    output logic                   phase_start,
    input  logic                   phase_done,
    input  logic                   derotate_done,

    // despread, lanes, readout
    output logic                   despread_start,
    input  logic                   despread_done,
    output logic                   lane_start,
    input  logic [LANES-1:0]       lane_done,
    input  logic [LANES-1:0][15:0] pair_cycles,
    output logic                   readout_start,
    input  logic                   readout_done,
    input  logic                   readout_full_scale,

    // input transfers seen at the port
    input  logic                   s_axis_tvalid,
    input  logic                   s_axis_tready,
    input  logic                   s_axis_tlast,
    input  logic [1:0]             s_axis_tuser,

    // buffer owner and unit activity for the clock gates
    output logic [1:0]             buffer_owner,
    output logic                   capture_active,
    output logic                   phase_active,
    output logic                   despread_active,
    output logic                   lane_active,
    output logic                   readout_active,
    output logic                   buffer_active
);

    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        PHASE,
        DESPREAD,
        LANES_RUN,
        READOUT,
        FINISH,
        REPORT
    } state_t;

    localparam logic [1:0] OWNER_CAPTURE  = 2'd0;
    localparam logic [1:0] OWNER_DESPREAD = 2'd1;
    localparam logic [1:0] OWNER_LANES    = 2'd2;
    localparam logic [1:0] OWNER_READOUT  = 2'd3;

    state_t           state;
    logic             launch;
    logic             start_pending;
    logic             take_start;
    logic             done_ack_seen;
    logic             send_done;
    logic             phase_seen;
    logic             derotate_seen;
    logic [LANES-1:0] lanes_seen;
    logic             format_failed;
    logic             stage_active;
    logic             ready_before;
    logic             leaving_reset;
    logic [1:0]       last_symbol;
    logic             tone_closed;
    logic             input_last;
    logic             output_last;
    logic             counting;
    logic [23:0]      ndp_counter;
    logic [15:0]      longest_pair;

    // Start crossing
    handshake_receiver #(
        .LOW_AFTER_RESET (1'b1)
    ) u_start (
        .clk       (clk),
        .rst       (rst),
        .req_async (start_req),
        .accept    (take_start),
        .hold      (1'b0),
        .pending   (start_pending),
        .ack       (start_ack)
    );

    assign take_start = (state == IDLE) && start_pending;

    // Configuration sample
    always_ff @(posedge clk) begin
        if (rst) begin
            ltf_count     <= 3'd1;
            csd           <= '0;
            window_start  <= 9'd0;
            window_length <= 10'd512;
            ltf_sign      <= '0;
        end else if (take_start) begin
            ltf_count     <= config_ltf_count;
            csd           <= config_csd;
            window_start  <= config_window_start;
            window_length <= config_window_length;
            ltf_sign      <= config_ltf_sign;
        end
    end

    // Done crossing
    assign send_done     = (state == FINISH);
    assign discard_clear = send_done;

    handshake_sender u_done (
        .clk       (clk),
        .rst       (rst),
        .send      (send_done),
        .cancel    (1'b0),
        .ack_async (done_ack),
        .req       (done_req),
        .ack_seen  (done_ack_seen)
    );

    // Unit completions
    always_ff @(posedge clk) begin
        if (rst || take_start) begin
            phase_seen    <= 1'b0;
            derotate_seen <= 1'b0;
            format_failed <= 1'b0;
        end else begin
            if (phase_done) begin
                phase_seen <= 1'b1;
            end
            if (derotate_done) begin
                derotate_seen <= 1'b1;
            end
            if (format_error && (state == CAPTURE)) begin
                format_failed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || launch) begin
            lanes_seen <= '0;
        end else begin
            lanes_seen <= lanes_seen | lane_done;
        end
    end

    // Sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            launch       <= 1'b0;
            buffer_owner <= OWNER_CAPTURE;
            core_busy    <= 1'b0;
        end else begin
            launch <= 1'b0;
            case (state)
                IDLE: begin
                    if (take_start) begin
                        state        <= CAPTURE;
                        launch       <= 1'b1;
                        buffer_owner <= OWNER_CAPTURE;
                        core_busy    <= 1'b1;
                    end
                end
                CAPTURE: begin
                    if (format_error) begin
                        state <= FINISH;
                    end else if (capture_done) begin
                        state <= PHASE;
                    end
                end
                PHASE: begin
                    if (phase_seen && derotate_seen) begin
                        state        <= DESPREAD;
                        launch       <= 1'b1;
                        buffer_owner <= OWNER_DESPREAD;
                    end
                end
                DESPREAD: begin
                    if (despread_done) begin
                        state        <= LANES_RUN;
                        launch       <= 1'b1;
                        buffer_owner <= OWNER_LANES;
                    end
                end
                LANES_RUN: begin
                    if (&lanes_seen) begin
                        state        <= READOUT;
                        launch       <= 1'b1;
                        buffer_owner <= OWNER_READOUT;
                    end
                end
                READOUT: begin
                    if (readout_done) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    state <= REPORT;
                end
                // Busy falls with the done request, once the APB side has
                // recorded the done, so BUSY there never reads 0 in between.
                REPORT: begin
                    if (done_ack_seen) begin
                        core_busy <= 1'b0;
                    end
                    if (!done_req && !done_ack_seen) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Unit starts, one cycle after the owner changes
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_arm    <= 1'b0;
            phase_start    <= 1'b0;
            despread_start <= 1'b0;
            lane_start     <= 1'b0;
            readout_start  <= 1'b0;
        end else begin
            capture_arm    <= launch && (state == CAPTURE);
            phase_start    <= launch && (state == CAPTURE);
            despread_start <= launch && (state == DESPREAD);
            lane_start     <= launch && (state == LANES_RUN);
            readout_start  <= launch && (state == READOUT);
        end
    end

    // Unit activity
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_active    <= 1'b0;
            phase_active    <= 1'b0;
            despread_active <= 1'b0;
            lane_active     <= 1'b0;
            readout_active  <= 1'b0;
            buffer_active   <= 1'b0;
            ready_before    <= 1'b0;
            leaving_reset   <= 1'b1;
        end else begin
            stage_active    <= (state == CAPTURE);
            phase_active    <= (state == CAPTURE) || (state == PHASE);
            despread_active <= (state == DESPREAD);
            lane_active     <= (state == LANES_RUN);
            readout_active  <= (state == READOUT);
            buffer_active   <= (state != IDLE) && (state != REPORT);
            ready_before    <= s_axis_tready;
            leaving_reset   <= 1'b0;
        end
    end

    // Outside an NDP the capture's input stage still consumes and discards
    // beats. It can change only while ready is high or in the cycle after a
    // transfer, and it must see the discard clear, so we keep its clock on
    // for those cycles too. Its reset state has ready low, so its clock also
    // runs for the first edge after a core reset, which raises ready.
    assign capture_active = stage_active || s_axis_tready || ready_before || discard_clear
                         || leaving_reset;

    // NDP cycle counter
    // We count from the port transfer of a last-symbol tlast beat, restarted
    // by each such transfer until capture reports the last tone (a beat that
    // enters behind the last tone is not counted), and stop at the readout's
    // done, which is its tlast transfer registered. Both events arrive one
    // cycle after their transfer edges, so starting from one gives the
    // distance between the edges.
    always_comb begin
        case (ltf_count)
            3'd4:    last_symbol = 2'd3;
            3'd2:    last_symbol = 2'd1;
            default: last_symbol = 2'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            input_last <= 1'b0;
        end else begin
            input_last <= s_axis_tvalid && s_axis_tready && s_axis_tlast && (s_axis_tuser == last_symbol)
                       && (state == CAPTURE) && !tone_closed;
        end
    end

    assign output_last = readout_done;

    always_ff @(posedge clk) begin
        if (rst || take_start) begin
            tone_closed <= 1'b0;
        end else if (last_tone) begin
            tone_closed <= 1'b1;
        end
    end

    // The counter and the other done data have no core reset: the APB side
    // may still take a done request that a core reset is dropping, and the
    // data must hold until its synchronizer has seen the request fall.
    always_ff @(posedge clk) begin
        if (rst || take_start || format_error) begin
            counting <= 1'b0;
        end else if (input_last && !last_tone) begin
            counting <= 1'b1;
        end else if (output_last) begin
            counting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_start || format_error) begin
            ndp_counter <= 24'd0;
        end else if (input_last && !last_tone) begin
            ndp_counter <= 24'd1;
        end else if (counting && !output_last && (ndp_counter != 24'hFF_FFFF)) begin
            ndp_counter <= ndp_counter + 24'd1;
        end
    end

    assign done_ndp_cycles = ndp_counter;

    // Longest stream pair over the lanes
    always_comb begin
        longest_pair = 16'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (pair_cycles[lane] > longest_pair) begin
                longest_pair = pair_cycles[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_start) begin
            done_lane_cycles <= 16'd0;
        end else if ((state == LANES_RUN) && (&lanes_seen)) begin
            done_lane_cycles <= longest_pair;
        end
    end

    // Done data
    always_ff @(posedge clk) begin
        if (send_done) begin
            done_error      <= {1'b0, format_failed};
            done_discards   <= discard_count;
            done_full_scale <= readout_full_scale && !format_failed;
        end
    end

endmodule
