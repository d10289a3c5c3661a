// Format error while derotation works, the held borrowed datapath, then a good NDP
`timescale 1ns / 1ps

module split_gate_tb;

    localparam int IDLE_CYCLES = 300;
    localparam int MIN_HELD_CYCLES = 1000;
    localparam int WATCHDOG_NS = 100000;

    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] STATUS = 8'h04;
    localparam logic [7:0] IRQ = 8'h08;
    localparam logic [7:0] LTF_COUNT = 8'h0C;
    localparam logic [7:0] CSD0 = 8'h10;
    localparam logic [7:0] WINDOW = 8'h20;
    localparam logic [7:0] LTF_SIGN0 = 8'h40;

    // Clocks and ports
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.355 clk = ~clk;
    always #2.5 pclk = ~pclk;

    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic [63:0]  s_axis_tdata = '0;
    logic [1:0]   s_axis_tuser = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [255:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b1;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [7:0]   paddr = '0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         irq;
    logic [7:0]   scan_out;

    chest dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Vectors
    string       folder;
    logic [67:0] beats [4096];
    logic [31:0] config_words [64];
    logic [31:0] plan [5];
    logic [259:0] expected [512];

    int unsigned broken_beats;
    int unsigned total_beats;
    int unsigned failures = 0;

    task automatic fail(input string text);
        failures++;
        if (failures <= 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    // Input stream, one beat a cycle from the file
    bit          feeding = 1'b0;
    bit          bad_beat_taken = 1'b0;
    int unsigned beat_index = 0;

    always @(posedge clk) begin
        int unsigned next;

        next = beat_index;
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            if (beat_index == plan[2]) begin
                bad_beat_taken <= 1'b1;
            end
            next++;
        end
        beat_index <= next;
        if (feeding && next < total_beats) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tlast <= beats[next][66];
            s_axis_tuser <= beats[next][65:64];
            s_axis_tdata <= beats[next][63:0];
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // Output stream, every beat against the model
    bit          good_started = 1'b0;
    int unsigned beats_out = 0;

    always @(posedge clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            if (!good_started) begin
                fail("output beat before the good NDP's START");
            end else if (beats_out >= 512) begin
                fail("more than 512 output beats");
            end else if ({m_axis_tlast, m_axis_tdata} !== expected[beats_out][256:0]) begin
                fail($sformatf("beat %0d: got %b %h, expected %b %h", beats_out, m_axis_tlast, m_axis_tdata,
                               expected[beats_out][256], expected[beats_out][255:0]));
            end
            beats_out <= beats_out + 1;
        end
    end

    // APB accesses
    task automatic apb(input bit write, input logic [7:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic refused);
        @(posedge pclk);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do @(posedge pclk); while (pready !== 1'b1);
        read_data = prdata;
        refused = pslverr;
        psel <= 1'b0;
        penable <= 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        refused;
        apb(1'b1, address, data, unused, refused);
        if (refused !== 1'b0) begin
            fail($sformatf("write of %h to %h refused", data, address));
        end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic refused;
        apb(1'b0, address, '0, data, refused);
        if (refused !== 1'b0) begin
            fail($sformatf("read of %h refused", address));
        end
    endtask

    task automatic configure(input int ndp);
        write_register(LTF_COUNT, config_words[32 * ndp]);
        for (int s = 0; s < 4; s++) begin
            write_register(CSD0 + 8'(4 * s), config_words[32 * ndp + 1 + s]);
        end
        write_register(WINDOW, config_words[32 * ndp + 5]);
        for (int i = 0; i < 16; i++) begin
            write_register(LTF_SIGN0 + 8'(4 * i), config_words[32 * ndp + 6 + i]);
        end
    endtask

    task automatic wait_done(input string name, output logic [31:0] status);
        fork : wait_irq
            begin
                @(posedge pclk iff irq === 1'b1);
            end
            begin
                #(WATCHDOG_NS * 1ns);
                fail($sformatf("no done of the %s NDP", name));
            end
        join_any
        disable wait_irq;
        read_register(STATUS, status);
        write_register(IRQ, 32'h3);
    endtask

    // Borrowed datapath, held from the stop of the phase clock to the START.
    // Each register is stored at the stop and compared in every later cycle.
    typedef enum {BEFORE_ERROR, STOPPING, HOLDING, OVER} hold_state_t;

    hold_state_t  hold_state = BEFORE_ERROR;
    bit           storing;
    logic [511:0] held [string];
    int unsigned  registers_held = 0;
    int unsigned  held_cycles = 0;
    int unsigned  hold_failures = 0;
    bit           rotating_at_stop = 1'b0;
    int unsigned  streams_edges = 0;
    int unsigned  despread_edges = 0;
    int unsigned  phase_edges = 0;

    task automatic watch(input string name, input logic [511:0] value, input int width);
        logic [511:0] mask;

        mask = (512'd1 << width) - 512'd1;
        value &= mask;
        if (storing) begin
            held[name] = value;
            registers_held++;
        end else if (held[name] !== value) begin
            hold_failures++;
            if (hold_failures <= 10) begin
                $display("ERROR hold: %s changed in cycle %0d after the phase clock stopped, %0h to %0h",
                         name, held_cycles, held[name], value);
            end
            held[name] = value;
        end
    endtask

    // P signs that change between the two cycles of a word, two bits each.
    // The P matrix leaves one such sign a stream, in slot 1 for streams 0 and
    // 2 and in slot 0 for streams 1 and 3.
    logic [3:0][1:0][1:0][1:0] signs;

    for (genvar t = 0; t < 2; t++) begin : g_tone
        for (genvar c = 0; c < 2; c++) begin : g_chain
            assign signs[0][t][c] = dut.u_despread.g_stream[0].g_tone[t].g_chain[c].negate_1;
            assign signs[1][t][c] = dut.u_despread.g_stream[1].g_tone[t].g_chain[c].negate_0;
            assign signs[2][t][c] = dut.u_despread.g_stream[2].g_tone[t].g_chain[c].negate_1;
            assign signs[3][t][c] = dut.u_despread.g_stream[3].g_tone[t].g_chain[c].negate_0;
        end
    end

`define WATCH(path) watch(`"path`", dut.path, $bits(dut.path))
`define WATCH_AT(name, path) watch(name, dut.path, $bits(dut.path))

    task automatic watch_all();
        // despread control, read registers, sample selects and accumulators
        `WATCH(u_despread.busy);
        `WATCH(u_despread.count);
        `WATCH(u_despread.done);
        `WATCH(u_despread.used);
        `WATCH(u_despread.scale_shift);
        `WATCH(u_despread.step);
        `WATCH(u_despread.mem_ce);
        `WATCH(u_despread.mem_we);
        `WATCH(u_despread.mem_addr);
        `WATCH(u_despread.read_word);
        `WATCH(u_despread.late_word);
        `WATCH(u_despread.take_first);
        `WATCH(u_despread.take_second);
        `WATCH(u_despread.ramp_odd);
        `WATCH(u_despread.pilot_center);
        watch("u_despread P signs", signs, $bits(signs));
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 2; t++) begin
                for (int c = 0; c < 2; c++) begin
                    `WATCH_AT($sformatf("u_despread.acc_i[%0d][%0d][%0d]", s, t, c), u_despread.acc_i[s][t][c]);
                    `WATCH_AT($sformatf("u_despread.acc_q[%0d][%0d][%0d]", s, t, c), u_despread.acc_q[s][t][c]);
                    for (int part = 0; part < 2; part++) begin
                        `WATCH_AT($sformatf("u_despread.hold_total[%0d][%0d][%0d][%0d]", s, t, c, part),
                                  u_despread.hold_total[s][t][c][part]);
                    end
                end
            end
        end

        // stream 0's table, digits and ramp rotators
        `WATCH(u_despread.g_rom[0].g_shared.u_rom.near_cos);
        `WATCH(u_despread.g_rom[0].g_shared.u_rom.near_sin);
        `WATCH(u_despread.g_rom[0].g_shared.u_rom.quadrant_1);
        `WATCH(u_despread.rom_cos[0]);
        `WATCH(u_despread.rom_sin[0]);
        `WATCH(u_despread.g_ramp[0].cos_digits);
        `WATCH(u_despread.g_ramp[0].difference_digits);
        `WATCH(u_despread.g_ramp[0].total_digits);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.sum_1);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.data_i_1);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.data_q_1);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.u_real.cut);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.u_imag.cut);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.real_3);
        `WATCH(u_despread.g_ramp[0].g_chain[0].u_ramp.imag_3);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.sum_1);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.data_i_1);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.data_q_1);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.u_real.cut);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.u_imag.cut);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.real_3);
        `WATCH(u_despread.g_ramp[0].g_chain[1].u_ramp.imag_3);

        // ramp outputs and tone pipeline of every stream, and the parts on the
        // streams clock
        for (int s = 0; s < 4; s++) begin
            for (int c = 0; c < 2; c++) begin
                `WATCH_AT($sformatf("u_despread.ramp_i[%0d][%0d]", s, c), u_despread.ramp_i[s][c]);
                `WATCH_AT($sformatf("u_despread.ramp_q[%0d][%0d]", s, c), u_despread.ramp_q[s][c]);
                for (int k = 1; k <= 7; k++) begin
                    `WATCH_AT($sformatf("u_despread.tone_i[%0d][%0d][%0d]", k, s, c), u_despread.tone_i[k][s][c]);
                    `WATCH_AT($sformatf("u_despread.tone_q[%0d][%0d][%0d]", k, s, c), u_despread.tone_q[k][s][c]);
                end
            end
        end
        `WATCH(u_despread.rom_phase);
        `WATCH(u_despread.write_chain_0);

        // derotation and the phase-valid bits
        `WATCH(u_derotate.waiting);
        `WATCH(u_derotate.running);
        `WATCH(u_derotate.working);
        `WATCH(u_derotate.done);
        `WATCH(u_derotate.symbols);
        `WATCH(u_derotate.symbol);
        `WATCH(u_derotate.step);
        `WATCH(u_derotate.phase);
        `WATCH(u_derotate.chip_enable);
        `WATCH(u_derotate.write_enable);
        `WATCH(u_derotate.address);
        `WATCH(u_derotate.read_pending);
        `WATCH(u_phase.theta);
        `WATCH(u_phase.theta_valid);
    endtask

    always @(negedge clk) begin
        case (hold_state)
            BEFORE_ERROR: begin
                if (dut.format_error === 1'b1) begin
                    hold_state <= STOPPING;
                end
            end

            // The phase clock passes its last edge once phase_active is low
            STOPPING: begin
                if (dut.u_ctrl.phase_active === 1'b0) begin
                    storing = 1'b1;
                    watch_all();
                    storing = 1'b0;
                    rotating_at_stop = dut.u_derotate.running === 1'b1;
                    $display("phase clock stopped at %0t: derotation of symbol %0d at step %0d, port %s, %0d registers held",
                             $time, dut.u_derotate.symbol, dut.u_derotate.step,
                             (dut.u_derotate.write_enable != 0) ? "writing"
                             : (dut.u_derotate.chip_enable != 0) ? "reading" : "idle", registers_held);
                    hold_state <= HOLDING;
                end
            end

            HOLDING: begin
                held_cycles++;
                watch_all();
                if (dut.u_ctrl.take_start === 1'b1) begin
                    hold_state <= OVER;
                end
            end

            default: begin
            end
        endcase
    end

    always @(posedge dut.despread_streams_clk) begin
        if (bad_beat_taken && hold_state != OVER) begin
            streams_edges++;
        end
    end

    always @(posedge dut.despread_clk) begin
        if (hold_state == HOLDING) begin
            despread_edges++;
        end
    end

    always @(posedge dut.phase_clk) begin
        if (hold_state == HOLDING) begin
            phase_edges++;
        end
    end

    // Sequence
    initial begin
        logic [31:0] status;
        int unsigned error_discards;
        int unsigned good_discards;

        if (!$value$plusargs("dir=%s", folder)) begin
            $display("ERROR no +dir= given");
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({folder, "/beats.hex"}, beats);
        $readmemh({folder, "/config.hex"}, config_words);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/plan.hex"}, plan);
        broken_beats = plan[0];
        total_beats = plan[0] + plan[1];
        if (plan[1] == 0 || $isunknown(expected[511]) || $isunknown(beats[total_beats - 1])) begin
            $display("ERROR vectors in %s are missing or short", folder);
            $display("BENCH FAIL");
            $finish;
        end

        // Both resets at twice their minimum length
        #40;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (10) @(posedge pclk);

        // Broken NDP
        configure(0);
        write_register(IRQ, 32'h2);
        write_register(CTRL, 32'h1);
        feeding = 1'b1;

        wait_done("broken", status);
        error_discards = status[31:16];
        $display("broken NDP: STATUS %h", status);
        if (status[3:0] !== 4'b0110 || status[4] !== 1'b0) begin
            fail($sformatf("STATUS %h after the format error, expected DONE, ERROR 1, FULL_SCALE 0", status));
        end

        // The good NDP's tone 0 waits in the input stage while the core idles
        configure(1);
        wait (beat_index == broken_beats);
        repeat (IDLE_CYCLES) @(posedge clk);
        if (s_axis_tready !== 1'b0 || s_axis_tvalid !== 1'b1) begin
            fail("the good NDP's tone 0 is not held at the input");
        end
        good_started = 1'b1;
        write_register(CTRL, 32'h1);

        wait_done("good", status);
        good_discards = status[31:16];
        $display("good NDP: STATUS %h, %0d beats out", status, beats_out);
        if (status[3:0] !== 4'b0010 || status[4] !== plan[4][0]) begin
            fail($sformatf("STATUS %h after the good NDP, expected DONE, ERROR 0, FULL_SCALE %0d", status, plan[4][0]));
        end
        if (beats_out != 512) begin
            fail($sformatf("%0d output beats, expected 512", beats_out));
        end
        if (error_discards + good_discards != plan[3] || error_discards == 0) begin
            fail($sformatf("DISCARDS %0d and %0d, expected %0d in all with the bad beat in the first",
                           error_discards, good_discards, plan[3]));
        end

        // Hold results
        if (!bad_beat_taken) begin
            fail("the bad beat was never taken");
        end
        if (hold_state != OVER) begin
            fail("the hold check never ran from a format error to a START");
        end
        if (!rotating_at_stop) begin
            fail("derotation was not working when the phase clock stopped, so the case misses its point");
        end
        if (held_cycles < MIN_HELD_CYCLES) begin
            fail($sformatf("the core idled only %0d cycles", held_cycles));
        end
        if (hold_failures != 0) begin
            fail($sformatf("%0d changes of held registers", hold_failures));
        end
        if (streams_edges != 0 || despread_edges != 0 || phase_edges != 0) begin
            fail($sformatf("clock edges while held: despread_streams_clk %0d, despread_clk %0d, phase_clk %0d",
                           streams_edges, despread_edges, phase_edges));
        end
        $display("hold: %0d registers over %0d cycles, %0d changes; edges despread_streams_clk %0d, despread_clk %0d, phase_clk %0d",
                 registers_held, held_cycles, hold_failures, streams_edges, despread_edges, phase_edges);

        $display("%0d failures", failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(4 * WATCHDOG_NS * 1ns);
        $display("ERROR watchdog at %0t", $time);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
