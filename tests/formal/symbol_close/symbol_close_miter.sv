// Miter of the common phase unit against its symbol close mutant. Each copy
// holds the sequencer and both clock gates, so equal outputs of the two units
// mean equal ports of the two blocks.
module symbol_close_miter (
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

    logic clk;

    clock_source u_clock (
        .clk (clk)
    );

    symbol_close_unit #(
        .MUTANT (1'b0)
    ) u_original (
        .*
    );

    symbol_close_unit #(
        .MUTANT (1'b1)
    ) u_mutant (
        .*
    );

`define SAME(name) (u_mutant.name == u_original.name)

    // Outputs to the rest of the block
    logic same_core_outputs;
    logic same_capture_outputs;
    logic same_phase_outputs;

    assign same_core_outputs = `SAME(start_ack) && `SAME(done_req) && `SAME(done_error) && `SAME(done_discards)
                            && `SAME(done_ndp_cycles) && `SAME(done_lane_cycles) && `SAME(core_busy)
                            && `SAME(ltf_count) && `SAME(csd) && `SAME(window_start) && `SAME(window_length)
                            && `SAME(ltf_sign) && `SAME(capture_arm) && `SAME(discard_clear) && `SAME(phase_start)
                            && `SAME(despread_start) && `SAME(lane_start) && `SAME(readout_start)
                            && `SAME(buffer_owner) && `SAME(capture_active) && `SAME(phase_active)
                            && `SAME(despread_active) && `SAME(lane_active) && `SAME(readout_active)
                            && `SAME(buffer_active);

    assign same_capture_outputs = `SAME(s_axis_tready) && `SAME(capture_ce) && `SAME(capture_we)
                               && `SAME(capture_addr) && `SAME(capture_wdata) && `SAME(capture_done)
                               && `SAME(format_error) && `SAME(last_tone) && `SAME(discards)
                               && `SAME(pilot_valid) && `SAME(pilot_sym) && `SAME(pilot_y0) && `SAME(pilot_yn)
                               && `SAME(sym_end) && `SAME(sym_end_index) && `SAME(capture_clk);

    assign same_phase_outputs = `SAME(theta) && `SAME(theta_valid) && `SAME(phase_done) && `SAME(phase_clk);

    // Registers that no output shows
    logic same_core_state;
    logic same_capture_state;
    logic same_phase_state;

    assign same_core_state = `SAME(u_ctrl.state) && `SAME(u_ctrl.launch) && `SAME(u_ctrl.lanes_seen)
                          && `SAME(u_ctrl.phase_seen) && `SAME(u_ctrl.derotate_seen) && `SAME(u_ctrl.format_failed)
                          && `SAME(u_ctrl.stage_active) && `SAME(u_ctrl.ready_before) && `SAME(u_ctrl.tone_closed)
                          && `SAME(u_ctrl.input_last) && `SAME(u_ctrl.counting)
                          && `SAME(u_ctrl.u_start.u_sync_req.stage1) && `SAME(u_ctrl.u_start.u_sync_req.stage2)
                          && `SAME(u_ctrl.u_start.armed) && `SAME(u_ctrl.u_done.u_sync_ack.stage1)
                          && `SAME(u_ctrl.u_done.u_sync_ack.stage2)
                          && `SAME(u_gate_capture.u_cell.enable_latched) && `SAME(u_gate_phase.u_cell.enable_latched);

    assign same_capture_state = `SAME(u_capture.slot0) && `SAME(u_capture.slot1) && `SAME(u_capture.fill)
                             && `SAME(u_capture.write_slot) && `SAME(u_capture.read_slot)
                             && `SAME(u_capture.after_last) && `SAME(u_capture.armed) && `SAME(u_capture.taking)
                             && `SAME(u_capture.symbol) && `SAME(u_capture.tone)
                             && `SAME(u_capture.t1_valid) && `SAME(u_capture.t1_data) && `SAME(u_capture.t1_odd)
                             && `SAME(u_capture.t1_word) && `SAME(u_capture.t1_symbol) && `SAME(u_capture.t1_negate)
                             && `SAME(u_capture.t1_pilot) && `SAME(u_capture.t1_symbol_end)
                             && `SAME(u_capture.t1_error) && `SAME(u_capture.t1_final)
                             && `SAME(u_capture.address0) && `SAME(u_capture.write_address)
                             && `SAME(u_capture.write_data) && `SAME(u_capture.read_data0)
                             && `SAME(u_capture.t2_pilot) && `SAME(u_capture.t2_odd) && `SAME(u_capture.t2_symbol)
                             && `SAME(u_capture.t2_symbol_end) && `SAME(u_capture.t2_final)
                             && `SAME(u_capture.t2_error) && `SAME(u_capture.t3_odd) && `SAME(u_capture.t3_symbol);

    assign same_phase_state = `SAME(g_phase.u_phase.pair_y0) && `SAME(g_phase.u_phase.pair_yn)
                           && `SAME(g_phase.u_phase.pair_negate) && `SAME(g_phase.u_phase.pair_symbol)
                           && `SAME(g_phase.u_phase.stepping) && `SAME(g_phase.u_phase.step)
                           && `SAME(g_phase.u_phase.a_x) && `SAME(g_phase.u_phase.a_y)
                           && `SAME(g_phase.u_phase.a_valid) && `SAME(g_phase.u_phase.a_imag)
                           && `SAME(g_phase.u_phase.a_subtract) && `SAME(g_phase.u_phase.a_symbol)
                           && `SAME(g_phase.u_phase.b_valid) && `SAME(g_phase.u_phase.b_imag)
                           && `SAME(g_phase.u_phase.b_subtract) && `SAME(g_phase.u_phase.b_symbol)
                           && `SAME(g_phase.u_phase.c_product) && `SAME(g_phase.u_phase.c_valid)
                           && `SAME(g_phase.u_phase.c_imag) && `SAME(g_phase.u_phase.c_subtract)
                           && `SAME(g_phase.u_phase.c_symbol)
                           && `SAME(g_phase.u_phase.correlation_re) && `SAME(g_phase.u_phase.correlation_im)
                           && `SAME(g_phase.u_phase.pending) && `SAME(g_phase.u_phase.pending_index)
                           && `SAME(g_phase.u_phase.turn) && `SAME(g_phase.u_phase.rounding);

    // The CORDIC registers have no reset, and on the reset edge the mutant
    // may load them where the original does not. They count only while an
    // iteration or the rounding runs.
    logic same_cordic_state;

    assign same_cordic_state = `SAME(g_phase.u_phase.angle) && `SAME(g_phase.u_phase.cordic_index);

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
            assume (same_core_outputs && same_capture_outputs && same_phase_outputs);
            assume (same_core_state && same_capture_state && same_phase_state && same_cordic_state);
        end
    end

    // Equivalence at the unit boundary
    always_comb begin
        assert (same_core_outputs);
        assert (same_capture_outputs);
        assert (same_phase_outputs);
        assert (same_core_state);
        assert (same_capture_state);
        assert (same_phase_state);
        if (u_original.g_phase.u_phase.turn != '0 || u_original.g_phase.u_phase.rounding) begin
            assert (same_cordic_state);
        end
    end

    // Capture position and pilot pipeline of the original
    logic       armed;
    logic [1:0] symbol;
    logic [8:0] tone;
    logic       t1_valid;
    logic       t1_pilot;
    logic [1:0] t1_symbol;
    logic       t1_symbol_end;
    logic       t1_final;
    logic       t1_error;
    logic       t2_pilot;
    logic [1:0] t2_symbol;
    logic       t2_symbol_end;
    logic       t2_final;
    logic       t2_error;
    logic       pilot_valid;
    logic [1:0] pilot_sym;
    logic       sym_end;
    logic [1:0] sym_end_index;
    logic       capture_done;
    logic       format_error;

    assign armed = u_original.u_capture.armed;
    assign symbol = u_original.u_capture.symbol;
    assign tone = u_original.u_capture.tone;
    assign t1_valid = u_original.u_capture.t1_valid;
    assign t1_pilot = u_original.u_capture.t1_pilot;
    assign t1_symbol = u_original.u_capture.t1_symbol;
    assign t1_symbol_end = u_original.u_capture.t1_symbol_end;
    assign t1_final = u_original.u_capture.t1_final;
    assign t1_error = u_original.u_capture.t1_error;
    assign t2_pilot = u_original.u_capture.t2_pilot;
    assign t2_symbol = u_original.u_capture.t2_symbol;
    assign t2_symbol_end = u_original.u_capture.t2_symbol_end;
    assign t2_final = u_original.u_capture.t2_final;
    assign t2_error = u_original.u_capture.t2_error;
    assign pilot_valid = u_original.pilot_valid;
    assign pilot_sym = u_original.pilot_sym;
    assign sym_end = u_original.sym_end;
    assign sym_end_index = u_original.sym_end_index;
    assign capture_done = u_original.capture_done;
    assign format_error = u_original.format_error;

    // Multiplier pipeline and symbol end of the original
    logic       stepping;
    logic [2:0] step;
    logic [1:0] pair_symbol;
    logic       a_valid;
    logic [1:0] a_symbol;
    logic       b_valid;
    logic [1:0] b_symbol;
    logic       c_valid;
    logic [1:0] c_symbol;
    logic       pending;
    logic [1:0] pending_index;
    logic       in_flight;

    assign stepping = u_original.g_phase.u_phase.stepping;
    assign step = u_original.g_phase.u_phase.step;
    assign pair_symbol = u_original.g_phase.u_phase.pair_symbol;
    assign a_valid = u_original.g_phase.u_phase.a_valid;
    assign a_symbol = u_original.g_phase.u_phase.a_symbol;
    assign b_valid = u_original.g_phase.u_phase.b_valid;
    assign b_symbol = u_original.g_phase.u_phase.b_symbol;
    assign c_valid = u_original.g_phase.u_phase.c_valid;
    assign c_symbol = u_original.g_phase.u_phase.c_symbol;
    assign pending = u_original.g_phase.u_phase.pending;
    assign pending_index = u_original.g_phase.u_phase.pending_index;
    assign in_flight = u_original.g_phase.u_phase.in_flight;

    // Phase edges until the last product of symbol s is accumulated. A pilot
    // taken at tone 500 leaves 14 of them.
    function automatic logic [9:0] products_left(input logic [1:0] s);
        if (t1_pilot && t1_symbol == s)
            products_left = 10'd14;
        else if (t2_pilot && t2_symbol == s)
            products_left = 10'd13;
        else if (pilot_valid && pilot_sym == s)
            products_left = 10'd12;
        else if (stepping && pair_symbol == s)
            products_left = 10'd11 - 10'(step);
        else if (a_valid && a_symbol == s)
            products_left = 10'd3;
        else if (b_valid && b_symbol == s)
            products_left = 10'd2;
        else if (c_valid && c_symbol == s)
            products_left = 10'd1;
        else
            products_left = 10'd0;
    endfunction

    // Fewest capture edges until the symbol end of s sets pending. Tone 511
    // is taken at the earliest on the next edge, and its symbol end takes
    // three more.
    localparam logic [9:0] NEVER = 10'd1023;

    function automatic logic [9:0] end_distance(input logic [1:0] s);
        if (pending && pending_index == s)
            end_distance = 10'd0;
        else if (sym_end && sym_end_index == s)
            end_distance = 10'd1;
        else if (t2_symbol_end && t2_symbol == s)
            end_distance = 10'd2;
        else if (t1_symbol_end && t1_symbol == s)
            end_distance = 10'd3;
        else if (armed && symbol == s)
            end_distance = 10'd515 - 10'(tone);
        else
            end_distance = NEVER;
    endfunction

    // Sequencer and capture in step
    localparam logic [2:0] CAPTURE = u_original.u_ctrl.CAPTURE;

    logic [2:0] state;
    logic       launch;
    logic       stage_active;
    logic       phase_active;
    logic       capture_arm;
    logic       phase_start;
    logic       capture_busy;

    assign state = u_original.u_ctrl.state;
    assign launch = u_original.u_ctrl.launch;
    assign stage_active = u_original.u_ctrl.stage_active;
    assign phase_active = u_original.phase_active;
    assign capture_arm = u_original.capture_arm;
    assign phase_start = u_original.phase_start;
    assign capture_busy = armed || t1_pilot || t1_symbol_end || t1_final || t1_error
                       || t2_pilot || t2_symbol_end || t2_final || t2_error
                       || pilot_valid || sym_end || capture_done || format_error;

    // Symbol close and capture position
    always_comb begin
        if (!first_cycle) begin
            assert (!(pending && in_flight));
            for (int s = 0; s < 4; s++) begin
                assert (products_left(2'(s)) <= end_distance(2'(s)));
            end
            assert (phase_start == capture_arm);
            if (capture_arm) begin
                assert (state == CAPTURE && !launch && stage_active && phase_active && !capture_busy);
            end
            if (capture_busy) begin
                assert (state == CAPTURE && !launch && stage_active && phase_active);
            end
            assert (!format_error || capture_done);
            if (t1_pilot) begin
                assert (armed && symbol == t1_symbol);
            end
            if (t2_pilot && armed) begin
                assert (symbol == t2_symbol);
            end
            if (pilot_valid && armed) begin
                assert (symbol == pilot_sym);
            end
            if (t1_symbol_end && armed) begin
                assert (symbol == t1_symbol + 2'd1 && tone == 9'd0);
            end
            if (t2_symbol_end && armed) begin
                assert (symbol == t2_symbol + 2'd1 && tone <= 9'd1);
            end
            if (sym_end && armed) begin
                assert (symbol == sym_end_index + 2'd1 && tone <= 9'd2);
            end
            if (pending && armed) begin
                assert (symbol == pending_index + 2'd1 && tone <= 9'd3);
            end
            if (t1_final || t1_error) begin
                assert (!armed);
            end
            if (t2_final || t2_error) begin
                assert (!armed && !t1_valid && !t1_pilot && !t1_symbol_end && !t1_final && !t1_error);
            end
            if (capture_done) begin
                assert (!armed && !t1_valid && !t1_pilot && !t1_symbol_end && !t1_final && !t1_error);
                assert (!t2_pilot && !t2_symbol_end && !t2_final && !t2_error);
            end
        end
    end

    // Reachability of a running capture and of the phase start
    always_comb begin
        if (!first_cycle) begin
            cover (armed && u_original.u_capture.take);
            cover (phase_start && phase_active);
        end
    end

`undef SAME

endmodule
