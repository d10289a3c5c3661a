// Control unit bench with stub units
module tb_ctrl;

    localparam int LANES = 2;
    localparam int RESET_PS = 20000;

    localparam logic [7:0] ADDR_CTRL        = 8'h00;
    localparam logic [7:0] ADDR_STATUS      = 8'h04;
    localparam logic [7:0] ADDR_IRQ         = 8'h08;
    localparam logic [7:0] ADDR_LTF_COUNT   = 8'h0C;
    localparam logic [7:0] ADDR_CSD0        = 8'h10;
    localparam logic [7:0] ADDR_WINDOW      = 8'h20;
    localparam logic [7:0] ADDR_NDP_CYCLES  = 8'h24;
    localparam logic [7:0] ADDR_LANE_CYCLES = 8'h28;
    localparam logic [7:0] ADDR_ID          = 8'h2C;
    localparam logic [7:0] ADDR_SIGN0       = 8'h40;

    // Clocks
    // The two periods have no common multiple within a run, so the phase of
    // pclk against clk drifts through every value. The seed moves its start.
    logic clk = 1'b0;
    logic pclk = 1'b0;
    int   pclk_offset_ps;
    int   seed;

    initial begin
        forever begin
            #354 clk = 1'b1;
            #355 clk = 1'b0;
        end
    end

    initial begin
        #(pclk_offset_ps + 1);
        forever begin
            #2500 pclk = ~pclk;
        end
    end

    // Pins and design signals
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        test_mode = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [7:0]  paddr = 8'd0;
    logic [31:0] pwdata = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;

    logic                   rst;
    logic                   apb_rst;
    logic                   core_busy;
    logic                   core_busy_sync;
    logic                   core_reset_sync;
    logic                   start_req;
    logic                   start_ack;
    logic                   done_req;
    logic                   done_ack;
    logic [1:0]             done_error;
    logic [15:0]            done_discards;
    logic [23:0]            done_ndp_cycles;
    logic [15:0]            done_lane_cycles;
    logic                   done_full_scale;
    logic [2:0]             config_ltf_count;
    logic [3:0][9:0]        config_csd;
    logic [8:0]             config_window_start;
    logic [9:0]             config_window_length;
    logic [511:0]           config_ltf_sign;
    logic [2:0]             ltf_count;
    logic [3:0][9:0]        csd;
    logic [8:0]             window_start;
    logic [9:0]             window_length;
    logic [511:0]           ltf_sign;
    logic                   capture_arm;
    logic                   capture_done;
    logic                   format_error;
    logic [15:0]            discards;
    logic                   discard_clear;
    logic                   last_tone;
    logic                   phase_start;
    logic                   phase_done;
    logic                   despread_start;
    logic                   despread_done;
    logic                   lane_start;
    logic [LANES-1:0]       lane_done;
    logic [LANES-1:0][15:0] pair_cycles;
    logic                   readout_start;
    logic                   readout_done;
    logic                   s_axis_tvalid;
    logic                   s_axis_tready;
    logic                   s_axis_tlast;
    logic [1:0]             s_axis_tuser;
    logic [1:0]             buffer_owner;
    logic                   capture_active;
    logic                   phase_active;
    logic                   despread_active;
    logic                   lane_active;
    logic                   readout_active;
    logic                   buffer_active;

    // Design under test, wired as in the top level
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
        .derotate_done        (phase_done),
        .despread_start       (despread_start),
        .despread_done        (despread_done),
        .lane_start           (lane_start),
        .lane_done            (lane_done),
        .pair_cycles          (pair_cycles),
        .readout_start        (readout_start),
        .readout_done         (readout_done),
        .readout_full_scale   (1'b0),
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

    // Bookkeeping
    int errors = 0;
    int checks = 0;

    // Outputs mean nothing before the first synchronized reset has acted
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    task automatic check(input bit condition, input string what);
        if (!reset_seen) begin
            return;
        end
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR at %0t ps: %s", $time, what);
        end
    endtask

    // APB outputs in and after reset
    // pready and irq stay low while the APB side is in reset, and pready for
    // four more cycles after it.
    int cycles_since_apb_reset = 1000;

    always @(posedge pclk) begin
        if (cycles_since_apb_reset == 0) begin
            check(pready == 1'b0, "pready high during the APB reset");
            check(irq == 1'b0, "irq high during the APB reset");
        end
        if (cycles_since_apb_reset >= 1 && cycles_since_apb_reset <= 4) begin
            check(pready == 1'b0, $sformatf("pready high %0d cycles after the APB reset", cycles_since_apb_reset));
        end
        if (apb_rst === 1'b1) begin
            cycles_since_apb_reset = 0;
        end else if (cycles_since_apb_reset < 1000) begin
            cycles_since_apb_reset++;
        end
    end

    // APB side invariants
    // BUSY and DONE never show together, and an accepted START always finds
    // the start handshake idle, whatever the two synchronizers' latencies.
    bit apb_reset_seen = 1'b0;

    always @(posedge pclk) begin
        if (apb_rst === 1'b1) begin
            apb_reset_seen <= 1'b1;
        end
        if (apb_reset_seen && apb_rst === 1'b0) begin
            check(!(u_apb.busy && u_apb.done_flag), "BUSY and DONE set together");
            if (u_apb.start_accept) begin
                check(!start_req && !u_apb.start_ack_seen, "START accepted with the start handshake still running");
            end
        end
    end

    // Stub units
    // As in the real units, the capture stub shows the last tone's transfer
    // four cycles before its done, and the readout stub's done stands for the
    // registered transfer of the last output beat.
    int          capture_delay = 40;
    int          phase_delay = 10;
    int          despread_delay = 30;
    int          lane_delay [LANES];
    int          readout_delay = 30;
    bit          format_mode = 1'b0;
    logic [15:0] next_pair_cycles [LANES];
    bit          discard_pulse = 1'b0;

    longint      cycle = 0;
    int          capture_count;
    int          phase_count;
    int          despread_count;
    int          lane_count [LANES];
    int          readout_count;
    longint      input_edge;
    longint      output_edge;
    int          expected_ndp_cycles;
    int          arms_seen = 0;
    int          readout_done_seen = 0;
    logic [15:0] discards_at_clear;

    function automatic logic [1:0] last_symbol_of(input logic [2:0] count);
        case (count)
            3'd4:    return 2'd3;
            3'd2:    return 2'd1;
            default: return 2'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
            input_edge = cycle;
        end

        if (rst) begin
            capture_count  = 0;
            phase_count    = 0;
            despread_count = 0;
            readout_count  = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                lane_count[lane] = 0;
            end
            capture_done   <= 1'b0;
            format_error   <= 1'b0;
            last_tone      <= 1'b0;
            phase_done     <= 1'b0;
            despread_done  <= 1'b0;
            lane_done      <= '0;
            pair_cycles    <= '0;
            readout_done   <= 1'b0;
            s_axis_tvalid  <= 1'b0;
            s_axis_tready  <= 1'b0;
            s_axis_tlast   <= 1'b0;
            s_axis_tuser   <= 2'd0;
            discards       <= 16'd0;
        end else begin
            capture_done  <= 1'b0;
            format_error  <= 1'b0;
            last_tone     <= 1'b0;
            phase_done    <= 1'b0;
            despread_done <= 1'b0;
            lane_done     <= '0;
            readout_done  <= 1'b0;
            s_axis_tvalid <= 1'b0;
            s_axis_tlast  <= 1'b0;

            // capture
            if (capture_arm) begin
                if (reset_seen) begin
                    arms_seen++;
                end
                check(buffer_owner == 2'd0, "capture armed without owning the buffer");
                check(capture_active, "capture armed with its clock off");
                check(phase_start, "phase not started with the capture");
                capture_count = capture_delay;
            end else if (capture_count > 0) begin
                capture_count--;
                if (capture_count == 4) begin
                    s_axis_tvalid <= 1'b1;
                    s_axis_tready <= 1'b1;
                    s_axis_tlast  <= 1'b1;
                    s_axis_tuser  <= last_symbol_of(ltf_count);
                end
                if (capture_count == 2) begin
                    last_tone <= !format_mode;
                end
                if (capture_count == 0) begin
                    check(capture_active, "capture clock off at its done");
                    capture_done <= 1'b1;
                    format_error <= format_mode;
                    if (!format_mode) begin
                        phase_count = phase_delay;
                    end
                end
            end

            if (discard_clear) begin
                check(capture_active, "capture clock off at the discard clear");
                discards_at_clear = discards;
                discards <= {15'd0, discard_pulse};
            end else if (discard_pulse) begin
                discards <= discards + 16'd1;
            end

            // phase
            if (phase_count > 0) begin
                phase_count--;
                if (phase_count == 0) begin
                    check(phase_active, "phase clock off at its done");
                    phase_done <= 1'b1;
                end
            end

            // despread
            if (despread_start) begin
                check(buffer_owner == 2'd1, "despread started without owning the buffer");
                check(despread_active, "despread started with its clock off");
                despread_count = despread_delay;
            end else if (despread_count > 0) begin
                despread_count--;
                if (despread_count == 0) begin
                    check(despread_active, "despread clock off at its done");
                    despread_done <= 1'b1;
                end
            end

            // lanes
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_start) begin
                    lane_count[lane] = lane_delay[lane];
                    pair_cycles[lane] <= next_pair_cycles[lane];
                end else if (lane_count[lane] > 0) begin
                    lane_count[lane]--;
                    if (lane_count[lane] == 0) begin
                        check(lane_active, "lane clock off at its done");
                        lane_done[lane] <= 1'b1;
                    end
                end
            end
            if (lane_start) begin
                check(buffer_owner == 2'd2, "lanes started without owning the buffer");
                check(lane_active, "lanes started with their clock off");
            end

            // readout
            if (readout_start) begin
                check(buffer_owner == 2'd3, "readout started without owning the buffer");
                check(readout_active, "readout started with its clock off");
                readout_count = readout_delay;
            end else if (readout_count > 0) begin
                readout_count--;
                if (readout_count == 0) begin
                    check(readout_active, "readout clock off at its done");
                    readout_done <= 1'b1;
                    readout_done_seen++;
                    output_edge = cycle;
                    expected_ndp_cycles = int'(output_edge - input_edge);
                end
            end
        end
    end

    // APB master
    // Inputs change on the falling edge, half a period before the slave
    // samples them, and every transfer has a bound on its wait states.
    task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waits;
        waits = 0;
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (pready) begin
                break;
            end
            waits++;
            if (waits > 200) begin
                check(1'b0, $sformatf("APB transfer to 0x%02h never completed", address));
                break;
            end
        end
        read_data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
        logic [31:0] read_data;
        logic        error;
        apb_transfer(1'b1, address, data, read_data, error);
        check(error == expect_error,
              $sformatf("write 0x%08h to 0x%02h: pslverr %0d, expected %0d", data, address, error, expect_error));
    endtask

    task automatic apb_read(input logic [7:0] address, output logic [31:0] value);
        logic error;
        apb_transfer(1'b0, address, 32'd0, value, error);
        check(!error, $sformatf("read of 0x%02h gave pslverr", address));
        if (address == ADDR_STATUS) begin
            check(!(value[0] && value[1]), $sformatf("STATUS 0x%08h shows BUSY with DONE", value));
        end
    endtask

    task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        apb_read(address, value);
        check(value == expected, $sformatf("read 0x%02h: 0x%08h, expected 0x%08h", address, value, expected));
    endtask

    // Resets
    task automatic core_reset(input int length_ps);
        rst_n = 1'b0;
        #(length_ps);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(input int length_ps);
        presetn = 1'b0;
        #(length_ps);
        presetn = 1'b1;
    endtask

    // NDP tasks
    logic [2:0]        model_ltf_count;
    logic [3:0][9:0]   model_csd;
    logic [8:0]        model_window_start;
    logic [9:0]        model_window_length;
    logic [15:0][31:0] model_sign;

    function automatic logic [2:0] random_count();
        case ($urandom_range(2))
            0:       return 3'd1;
            1:       return 3'd2;
            default: return 3'd4;
        endcase
    endfunction

    task automatic load_random_config();
        model_ltf_count = random_count();
        apb_write(ADDR_LTF_COUNT, {$urandom} & 32'hFFFF_FFF8 | 32'(model_ltf_count), 1'b0);
        for (int index = 0; index < 4; index++) begin
            model_csd[index] = 10'($urandom);
            apb_write(ADDR_CSD0 + 8'(4 * index), {$urandom} & 32'hFFFF_FC00 | 32'(model_csd[index]), 1'b0);
        end
        model_window_start  = 9'($urandom);
        model_window_length = 10'($urandom_range(512, 1));
        apb_write(ADDR_WINDOW, {6'd0, model_window_length, 7'd0, model_window_start}, 1'b0);
        for (int index = 0; index < 16; index++) begin
            model_sign[index] = $urandom;
            apb_write(ADDR_SIGN0 + 8'(4 * index), model_sign[index], 1'b0);
        end
    endtask

    task automatic randomize_units();
        capture_delay  = $urandom_range(60, 30);
        phase_delay    = $urandom_range(20, 1);
        despread_delay = $urandom_range(40, 2);
        readout_delay  = $urandom_range(40, 10);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane]       = $urandom_range(50, 2);
            next_pair_cycles[lane] = 16'($urandom);
        end
    endtask

    task automatic wait_not_busy(input string what);
        logic [31:0] status;
        int polls;
        polls = 0;
        forever begin
            apb_read(ADDR_STATUS, status);
            if (!status[0]) begin
                break;
            end
            polls++;
            if (polls > 2000) begin
                check(1'b0, $sformatf("BUSY never fell after %s", what));
                break;
            end
        end
    endtask

    task automatic clear_pending();
        apb_write(ADDR_IRQ, 32'h0000_0003, 1'b0);
        apb_expect(ADDR_IRQ, 32'h0000_0002);
    endtask

    task automatic check_sampled_config();
        check(ltf_count == model_ltf_count, "core sampled a wrong LTF count");
        check(csd == model_csd, "core sampled wrong CSD steps");
        check(window_start == model_window_start, "core sampled a wrong window start");
        check(window_length == model_window_length, "core sampled a wrong window length");
        check(ltf_sign == model_sign, "core sampled a wrong LTF sign table");
    endtask

    // One full NDP through the stubs, with busy-time refusals on the way
    task automatic run_ndp(input bit with_error, input bit probe_refusals);
        logic [31:0] status;
        logic [15:0] longest;
        int          arms_before;
        int          discard_count;

        randomize_units();
        format_mode = with_error;
        if (probe_refusals) begin
            capture_delay = 2000;
        end
        if (with_error) begin
            capture_delay = $urandom_range(24, 1);
        end

        discard_count = $urandom_range(5);
        for (int index = 0; index < discard_count; index++) begin
            @(negedge clk);
            discard_pulse = 1'b1;
            @(negedge clk);
            discard_pulse = 1'b0;
        end

        arms_before = arms_seen;
        apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
        apb_read(ADDR_STATUS, status);
        if (!with_error) begin
            check(status[1:0] == 2'b01, $sformatf("STATUS 0x%08h after START, expected BUSY and no DONE", status));
        end

        if (probe_refusals) begin
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
            apb_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
            apb_write(ADDR_LTF_COUNT, 32'h0000_0002, 1'b1);
            for (int index = 0; index < 4; index++) begin
                apb_write(ADDR_CSD0 + 8'(4 * index), 32'h0000_0155, 1'b1);
            end
            apb_write(ADDR_WINDOW, 32'h0010_0003, 1'b1);
            for (int index = 0; index < 16; index++) begin
                apb_write(ADDR_SIGN0 + 8'(4 * index), ~model_sign[index], 1'b1);
            end
            apb_write(ADDR_IRQ, 32'h0000_0003, 1'b0);
            apb_expect(ADDR_LTF_COUNT, 32'(model_ltf_count));
            apb_expect(ADDR_CSD0 + 8'd8, 32'(model_csd[2]));
            apb_expect(ADDR_WINDOW, {6'd0, model_window_length, 7'd0, model_window_start});
            apb_expect(ADDR_SIGN0 + 8'd60, model_sign[15]);
        end

        wait_not_busy("an NDP");
        check(arms_seen == arms_before + 1, "the NDP did not arm the capture exactly once");
        check_sampled_config();

        longest = (next_pair_cycles[0] > next_pair_cycles[1]) ? next_pair_cycles[0] : next_pair_cycles[1];
        apb_read(ADDR_STATUS, status);
        check(status[3:0] == {with_error ? 2'd1 : 2'd0, 2'b10},
              $sformatf("STATUS 0x%08h after the NDP, error %0d expected", status, with_error));
        check(status[31:16] == discards_at_clear,
              $sformatf("DISCARDS %0d, expected %0d", status[31:16], discards_at_clear));
        if (with_error) begin
            apb_expect(ADDR_NDP_CYCLES, 32'd0);
            apb_expect(ADDR_LANE_CYCLES, 32'd0);
        end else begin
            apb_expect(ADDR_NDP_CYCLES, 32'(expected_ndp_cycles));
            apb_expect(ADDR_LANE_CYCLES, 32'(longest));
        end
        format_mode = 1'b0;
    endtask

    // Disturbed NDP tasks
    int outcome_reset = 0;
    int outcome_done = 0;
    int outcome_refused = 0;

    // After a disturbance the block must settle with one outcome, run no NDP
    // of its own, and then take a normal NDP.
    task automatic settle_and_recover(input bit start_accepted, input string what);
        logic [31:0] status;
        int          arms_after;

        wait_not_busy(what);
        apb_read(ADDR_STATUS, status);
        if (start_accepted) begin
            check(status[1], $sformatf("%s: no DONE after an accepted start", what));
            check(status[3:2] == 2'd0 || status[3:2] == 2'd2,
                  $sformatf("%s: ERROR %0d", what, status[3:2]));
            apb_expect(ADDR_IRQ, 32'h0000_0003);
            if (status[3:2] == 2'd2) begin
                outcome_reset++;
            end else begin
                outcome_done++;
                apb_expect(ADDR_NDP_CYCLES, 32'(expected_ndp_cycles));
            end
        end else begin
            outcome_refused++;
            apb_expect(ADDR_IRQ, 32'h0000_0002);
        end

        clear_pending();
        arms_after = arms_seen;
        #2000000;
        apb_expect(ADDR_IRQ, 32'h0000_0002);
        check(arms_seen == arms_after, $sformatf("%s: the core ran an NDP nobody started", what));

        run_ndp(1'b0, 1'b0);
        clear_pending();
    endtask

    // Core reset over every phase of the start handshake. The START commit
    // falls 12.5 ns after the anchor edge, so offsets run from before the
    // commit to after the handshake has ended.
    task automatic sweep_start_handshake(input int reset_ps, input int step_ps);
        logic [31:0] read_data;
        logic        error;
        logic [31:0] status;
        bit          written;

        for (int delay = 0; delay <= 45000; delay += step_ps) begin
            randomize_units();
            capture_delay = 200;
            written = 1'b0;
            @(negedge pclk);
            fork
                begin
                    #(delay);
                    core_reset(reset_ps);
                    wait (written);
                    apb_read(ADDR_STATUS, status);
                end
                begin
                    @(negedge pclk);
                    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0001, read_data, error);
                    written = 1'b1;
                end
            join
            settle_and_recover(!error, $sformatf("core reset %0d ps into the start handshake", delay - 12500));
        end
    endtask

    // Core reset over every phase of the done handshake, from seven cycles
    // before the readout's done to well after the handshake has ended
    task automatic sweep_done_handshake(input int step_ps);
        logic [31:0] status;

        for (int delay = 0; delay <= 50000; delay += step_ps) begin
            randomize_units();
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
            wait (readout_start === 1'b1);
            repeat (readout_delay - 6) @(posedge clk);
            #(delay);
            core_reset(RESET_PS);
            apb_read(ADDR_STATUS, status);
            settle_and_recover(1'b1, $sformatf("core reset %0d ps from the readout's done", delay - 7 * 709));
        end
    endtask

    // APB reset over the done handshake; the recorded outcome may land
    // before or after the reset, but nothing may hang.
    task automatic sweep_apb_reset_done(input int step_ps);
        logic [31:0] status;
        int          target;

        for (int delay = 0; delay <= 30000; delay += step_ps) begin
            randomize_units();
            target = readout_done_seen + 1;
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
            wait (readout_done_seen == target);
            #(delay);
            apb_reset(RESET_PS);
            apb_read(ADDR_STATUS, status);
            wait_not_busy($sformatf("APB reset %0d ps from the readout's done", delay));
            apb_write(ADDR_IRQ, 32'h0000_0001, 1'b0);
            load_random_config();
            run_ndp(1'b0, 1'b0);
        end
    endtask

    // Main sequence
    logic [31:0] value;
    string       test;
    logic [7:0]  unmapped [10] = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h80, 8'hA4, 8'hFC, 8'h01, 8'h06, 8'h43};

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        void'($urandom(seed));
        pclk_offset_ps = $urandom_range(4999);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane] = 10;
            next_pair_cycles[lane] = 16'd0;
        end

        // Both resets at the minimum length from a random state, then an
        // access in the first cycle after they end
        #(RESET_PS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        apb_expect(ADDR_ID, 32'h4348_0100 | LANES);

        // Reset values
        apb_expect(ADDR_CTRL, 32'h0000_0000);
        apb_expect(ADDR_STATUS, 32'h0000_0000);
        apb_expect(ADDR_IRQ, 32'h0000_0000);
        apb_expect(ADDR_LTF_COUNT, 32'h0000_0001);
        for (int index = 0; index < 4; index++) begin
            apb_expect(ADDR_CSD0 + 8'(4 * index), 32'h0000_0000);
        end
        apb_expect(ADDR_WINDOW, 32'h0200_0000);
        apb_expect(ADDR_NDP_CYCLES, 32'h0000_0000);
        apb_expect(ADDR_LANE_CYCLES, 32'h0000_0000);
        for (int index = 0; index < 16; index++) begin
            apb_expect(ADDR_SIGN0 + 8'(4 * index), 32'h0000_0000);
        end
        check(irq == 1'b0, "irq high after reset");

        // Unmapped and misaligned addresses
        foreach (unmapped[index]) begin
            logic [31:0] read_data;
            logic        error;
            apb_transfer(1'b0, unmapped[index], 32'd0, read_data, error);
            check(error && read_data == 32'd0, $sformatf("read of unmapped 0x%02h: pslverr %0d data 0x%08h",
                                                         unmapped[index], error, read_data));
            apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
        end

        // Read-only registers
        apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
        apb_write(ADDR_NDP_CYCLES, 32'hFFFF_FFFF, 1'b1);
        apb_write(ADDR_LANE_CYCLES, 32'hFFFF_FFFF, 1'b1);
        apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
        apb_expect(ADDR_STATUS, 32'h0000_0000);
        apb_expect(ADDR_NDP_CYCLES, 32'h0000_0000);
        apb_expect(ADDR_ID, 32'h4348_0100 | LANES);

        // Field widths
        apb_write(ADDR_LTF_COUNT, 32'hFFFF_FFFF, 1'b0);
        apb_expect(ADDR_LTF_COUNT, 32'h0000_0007);
        apb_write(ADDR_CSD0 + 8'd12, 32'hFFFF_FFFF, 1'b0);
        apb_expect(ADDR_CSD0 + 8'd12, 32'h0000_03FF);
        apb_write(ADDR_WINDOW, 32'hFC00_FFFF | (32'd512 << 16), 1'b0);
        apb_expect(ADDR_WINDOW, 32'h0200_01FF);
        apb_write(ADDR_IRQ, 32'hFFFF_FFFE, 1'b0);
        apb_expect(ADDR_IRQ, 32'h0000_0002);
        apb_write(ADDR_IRQ, 32'h0000_0000, 1'b0);
        apb_expect(ADDR_CTRL, 32'h0000_0000);

        // Window length refusals
        apb_write(ADDR_WINDOW, 32'h0001_0005, 1'b0);
        apb_expect(ADDR_WINDOW, 32'h0001_0005);
        apb_write(ADDR_WINDOW, 32'h0000_0007, 1'b1);
        apb_write(ADDR_WINDOW, 32'h0201_0007, 1'b1);
        apb_write(ADDR_WINDOW, 32'h03FF_0007, 1'b1);
        apb_expect(ADDR_WINDOW, 32'h0001_0005);

        // START with an illegal LTF count
        for (int count = 0; count < 8; count++) begin
            if (count != 1 && count != 2 && count != 4) begin
                apb_write(ADDR_LTF_COUNT, 32'(count), 1'b0);
                apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
                apb_expect(ADDR_STATUS, 32'h0000_0000);
            end
        end
        #100000;
        check(arms_seen == 0, "a refused START armed the capture");

        // Normal NDPs, with every busy refusal on the first ones
        apb_write(ADDR_IRQ, 32'h0000_0002, 1'b0);
        for (int index = 0; index < 12; index++) begin
            load_random_config();
            run_ndp(1'b0, index < 3);
            check(irq == 1'b1, "irq low with PENDING and ENABLE set");
            clear_pending();
            #1000;
            check(irq == 1'b0, "irq high after PENDING was cleared");
        end

        // Format error, some within the start handshake
        for (int index = 0; index < 3; index++) begin
            load_random_config();
            run_ndp(1'b1, 1'b0);
            clear_pending();
        end

        // Quick format errors, the second START issued as soon as irq rises
        for (int index = 0; index < 40; index++) begin
            logic [31:0] read_data;
            logic        error;
            int          arms_before;
            randomize_units();
            format_mode = 1'b1;
            capture_delay = $urandom_range(12, 1);
            arms_before = arms_seen;
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
            wait (irq === 1'b1);
            apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0001, read_data, error);
            check(!error, "START refused right after the done interrupt");
            wait_not_busy("a quick format error");
            check(arms_seen == arms_before + 2, "a START right after the done interrupt did not run");
            clear_pending();
        end
        format_mode = 1'b0;

        // A clearing write on the edge that records a done leaves PENDING set
        for (int index = 0; index < 4; index++) begin
            randomize_units();
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
            wait (u_apb.done_pending === 1'b1);
            apb_write(ADDR_IRQ, 32'h0000_0003, 1'b0);
            apb_expect(ADDR_IRQ, 32'h0000_0003);
            clear_pending();
        end

        // START while the APB side sees the core in reset
        rst_n = 1'b0;
        #(RESET_PS);
        apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
        apb_expect(ADDR_STATUS, (32'(discards_at_clear) << 16) | 32'h0000_0002);
        rst_n = 1'b1;
        #100000;
        check(arms_seen == 99, "a START refused in core reset ran");
        run_ndp(1'b0, 1'b0);
        clear_pending();

        // APB reset alone during a running NDP
        for (int index = 0; index < 4; index++) begin
            load_random_config();
            randomize_units();
            capture_delay = 300;
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
            #($urandom_range(150000, 10000));
            apb_reset(RESET_PS);
            apb_read(ADDR_STATUS, value);
            check(value[0], "BUSY not shown after an APB reset during an NDP");
            check(value[1] == 1'b0, "DONE survived the APB reset");
            apb_expect(ADDR_LTF_COUNT, 32'h0000_0001);
            apb_expect(ADDR_WINDOW, 32'h0200_0000);
            apb_expect(ADDR_IRQ, 32'h0000_0000);
            apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
            wait_not_busy("an APB reset during an NDP");
            apb_read(ADDR_STATUS, value);
            check(value[3:0] == 4'b0010, $sformatf("STATUS 0x%08h after the NDP that outlived an APB reset", value));
            apb_expect(ADDR_IRQ, 32'h0000_0001);
            apb_expect(ADDR_NDP_CYCLES, 32'(expected_ndp_cycles));
            check(irq == 1'b0, "irq high with ENABLE reset");
            apb_write(ADDR_IRQ, 32'h0000_0003, 1'b0);
            #20000;
            check(irq == 1'b0, "irq high after PENDING was cleared");
        end

        load_random_config();
        if (test == "short_reset") begin
            // A core reset shorter than a pclk period can pass unseen by the
            // APB side; this run must fail.
            sweep_start_handshake(1500, 500);
        end else begin
            $display("sweep: core reset over the start handshake");
            sweep_start_handshake(RESET_PS, 250);

            // A core reset of 12 ns is below the minimum, but with fixed
            // synchronizer latencies the APB side still sees it. The core
            // then leaves its reset while the start request is still high,
            // and must not take that request.
            if ($test$plusargs("below_minimum")) begin
                $display("sweep: 12 ns core reset over the start handshake");
                sweep_start_handshake(12000, 250);
            end
            $display("sweep: core reset over the done handshake");
            sweep_done_handshake(250);
            $display("sweep: APB reset over the done handshake");
            sweep_apb_reset_done(500);
            $display("both resets at random points");

            // Both resets together, at random points of random NDPs
            for (int index = 0; index < 20; index++) begin
                load_random_config();
                randomize_units();
                apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
                #($urandom_range(200000, 0));
                fork
                    core_reset(RESET_PS);
                    begin
                        #($urandom_range(10000, 0));
                        apb_reset(RESET_PS);
                    end
                join
                apb_expect(ADDR_STATUS, 32'h0000_0000);
                apb_expect(ADDR_IRQ, 32'h0000_0000);
                #200000;
                apb_write(ADDR_IRQ, 32'h0000_0002, 1'b0);
                load_random_config();
                run_ndp(1'b0, 1'b0);
                clear_pending();
            end

            // Test mode takes the reset straight from the pin
            test_mode = 1'b1;
            rst_n = 1'b0;
            #1;
            check(rst == 1'b1, "test mode did not bypass the core reset synchronizer");
            rst_n = 1'b1;
            #1;
            check(rst == 1'b0, "test mode did not release the core reset from the pin");
            test_mode = 1'b0;
        end

        $display("outcomes: %0d core-reset errors, %0d dones, %0d refused starts", outcome_reset, outcome_done,
                 outcome_refused);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("ERROR: watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
