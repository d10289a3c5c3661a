// Miter of the lane sequencer against its pair_cycles mutant. Each copy holds
// the core sequencer, which loads LANE_CYCLES, and the lane clock gate, so
// equal outputs of the two units mean equal ports of the two blocks.
module lane_cycles_miter (
    input  logic            rst,
    input  logic            test_mode,
    input  logic            start_req,
    input  logic            done_ack,
    input  logic [2:0]      config_ltf_count,
    input  logic [3:0][9:0] config_csd,
    input  logic [8:0]      config_window_start,
    input  logic [9:0]      config_window_length,
    input  logic [511:0]    config_ltf_sign,
    input  logic            capture_done,
    input  logic            format_error,
    input  logic [15:0]     discard_count,
    input  logic            last_tone,
    input  logic            phase_done,
    input  logic            derotate_done,
    input  logic            despread_done,
    input  logic            readout_done,
    input  logic            s_axis_tvalid,
    input  logic            s_axis_tready,
    input  logic            s_axis_tlast,
    input  logic [1:0]      s_axis_tuser
);

    logic clk;

    clock_source u_clock (
        .clk (clk)
    );

    lane_cycles_unit #(
        .MUTANT (1'b0)
    ) u_original (
        .*
    );

    lane_cycles_unit #(
        .MUTANT (1'b1)
    ) u_mutant (
        .*
    );

`define SAME(name) (u_mutant.name == u_original.name)

    // Outputs to the rest of the block
    logic same_core_outputs;
    logic same_lane_outputs;

    assign same_core_outputs = `SAME(start_ack) && `SAME(done_req) && `SAME(done_error) && `SAME(done_discards)
                            && `SAME(done_ndp_cycles) && `SAME(done_lane_cycles) && `SAME(core_busy)
                            && `SAME(ltf_count) && `SAME(csd) && `SAME(window_start) && `SAME(window_length)
                            && `SAME(ltf_sign) && `SAME(capture_arm) && `SAME(discard_clear) && `SAME(phase_start)
                            && `SAME(despread_start) && `SAME(lane_start) && `SAME(readout_start)
                            && `SAME(buffer_owner) && `SAME(capture_active) && `SAME(phase_active)
                            && `SAME(despread_active) && `SAME(lane_active) && `SAME(readout_active)
                            && `SAME(buffer_active);

    assign same_lane_outputs = `SAME(lane_buf_sel) && `SAME(lane_buf_ce) && `SAME(lane_buf_we) && `SAME(lane_buf_addr)
                            && `SAME(lane_read_request) && `SAME(lane_read_quad) && `SAME(lane_write_request)
                            && `SAME(lane_write_quad) && `SAME(lane_stage_from_rotators)
                            && `SAME(lane_transpose_in_start) && `SAME(lane_transpose_in_from_buffer)
                            && `SAME(lane_engine_start) && `SAME(lane_engine_from_transpose)
                            && `SAME(lane_sixteen_point) && `SAME(lane_sigma_negative) && `SAME(lane_scale)
                            && `SAME(lane_window_enable) && `SAME(lane_window_start) && `SAME(lane_window_length)
                            && `SAME(lane_window_row) && `SAME(lane_window_step) && `SAME(lane_transpose_out_start)
                            && `SAME(lane_rotator_phase) && `SAME(lane_done) && `SAME(lane_clk);

    // Registers that no output shows
    logic same_internal_state;

    assign same_internal_state = `SAME(u_ctrl.state) && `SAME(u_ctrl.launch) && `SAME(u_ctrl.lanes_seen)
                              && `SAME(u_ctrl.phase_seen) && `SAME(u_ctrl.derotate_seen) && `SAME(u_ctrl.format_failed)
                              && `SAME(u_ctrl.stage_active) && `SAME(u_ctrl.ready_before) && `SAME(u_ctrl.tone_closed)
                              && `SAME(u_ctrl.input_last) && `SAME(u_ctrl.counting)
                              && `SAME(u_ctrl.u_start.u_sync_req.stage1) && `SAME(u_ctrl.u_start.u_sync_req.stage2)
                              && `SAME(u_ctrl.u_start.armed) && `SAME(u_ctrl.u_done.u_sync_ack.stage1)
                              && `SAME(u_ctrl.u_done.u_sync_ack.stage2) && `SAME(u_gate.u_cell.enable_latched)
                              && `SAME(g_lane.u_ctrl.busy) && `SAME(g_lane.u_ctrl.finishing)
                              && `SAME(g_lane.u_ctrl.stream) && `SAME(g_lane.u_ctrl.chain)
                              && `SAME(g_lane.u_ctrl.time_in_vector) && `SAME(g_lane.u_ctrl.streams)
                              && `SAME(g_lane.u_ctrl.pair_count);

    // Power-up
    // Both copies start from one arbitrary state, and the core reset is
    // asserted at the first clock edge. Nothing else is assumed.
    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always_comb begin
        if (first_cycle) begin
            assume (rst);
            assume (same_core_outputs && same_lane_outputs && same_internal_state && `SAME(pair_cycles));
        end
    end

    // Equivalence at the unit boundary
    always_comb begin
        assert (same_core_outputs);
        assert (same_lane_outputs);
        assert (same_internal_state);
    end

    // Lane timer and pair counter
    localparam int VECTOR = u_original.g_lane.u_ctrl.VECTOR;
    localparam logic [15:0] HALF_PAIR = 16'(VECTOR + 1);

    logic        lane_busy;
    logic        lane_finishing;
    logic        lane_done;
    logic        lane_chain;
    logic [9:0]  lane_time;
    logic [15:0] lane_count;
    logic [15:0] original_cycles;
    logic [15:0] mutant_cycles;

    assign lane_busy = u_original.g_lane.u_ctrl.busy;
    assign lane_finishing = u_original.g_lane.u_ctrl.finishing;
    assign lane_done = u_original.g_lane.u_ctrl.done;
    assign lane_chain = u_original.g_lane.u_ctrl.chain;
    assign lane_time = u_original.g_lane.u_ctrl.time_in_vector;
    assign lane_count = u_original.g_lane.u_ctrl.pair_count;
    assign original_cycles = u_original.pair_cycles;
    assign mutant_cycles = u_mutant.pair_cycles;

    always_comb begin
        if (!first_cycle) begin
            assert (lane_time < 10'(VECTOR));
            assert (lane_busy || !lane_chain);
            assert (!lane_busy || lane_count == 16'(lane_time) + 16'd1 + (lane_chain ? 16'(VECTOR) : 16'd0));
        end
    end

    // Mutant maximum after a first vector
    always_comb begin
        if (!first_cycle) begin
            if (lane_chain && original_cycles < HALF_PAIR) begin
                assert (mutant_cycles == HALF_PAIR);
            end else begin
                assert (mutant_cycles == original_cycles);
            end
        end
    end

    // Lane handover in the sequencer
    localparam logic [2:0] LANES_RUN = u_original.u_ctrl.LANES_RUN;
    localparam logic [2:0] READOUT = u_original.u_ctrl.READOUT;

    logic       lane_idle;
    logic [2:0] state;
    logic       launch;
    logic       lanes_seen;
    logic       lane_start;
    logic       lane_active;

    assign lane_idle = !lane_busy && !lane_finishing && !lane_done;
    assign state = u_original.u_ctrl.state;
    assign launch = u_original.u_ctrl.launch;
    assign lanes_seen = u_original.u_ctrl.lanes_seen;
    assign lane_start = u_original.lane_start;
    assign lane_active = u_original.lane_active;

    always_comb begin
        if (!first_cycle) begin
            if (state != LANES_RUN) begin
                assert (lane_idle && !lane_start);
            end
            if (state == LANES_RUN && launch) begin
                assert (lane_idle && !lane_start && !lanes_seen);
            end
            if (lane_start) begin
                assert (lane_idle && !lanes_seen && lane_active);
            end
            if (!lane_idle) begin
                assert (state == LANES_RUN && !launch && !lanes_seen && lane_active);
            end
            if (lanes_seen) begin
                assert ((state == LANES_RUN && lane_idle) || (state == READOUT && launch));
            end
        end
    end

    // Reachability of a lane run and of the LANE_CYCLES load
    always_comb begin
        if (!first_cycle) begin
            cover (lane_busy);
            cover (state == LANES_RUN && lanes_seen);
        end
    end

`undef SAME

endmodule
