// Four-state reset harness of chest
module reset_xcheck_tb;

    timeunit 1ps;
    timeprecision 100fs;

    localparam realtime CLK_PERIOD  = 709ps;
    localparam realtime PCLK_PERIOD = 5000ps;
    localparam realtime PCLK_PHASE  = 1300ps;
    localparam realtime LEAD_IN     = 12ns;
    localparam realtime RESET_TIME  = 20ns;
    localparam realtime RUN_OUT     = 250ns;

    // Registers enter reset on the fourth rising edge after the pin falls, since the
    // synchronizer has three stages, and leave it on the fourth after the pin rises.
    localparam int RESET_EDGES = 4;
    // The input stage takes beats from the fifth edge after the core reset's pin
    // rises, and outside a capture at least one beat every two cycles.
    localparam int READY_EDGES = 5;
    localparam int RATE_EDGES = 20;
    localparam int MOST_REPORTS = 20;
    localparam int ACCESS_LIMIT = 20;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic [63:0]  s_axis_tdata = 'x;
    logic [1:0]   s_axis_tuser = 'x;
    logic         s_axis_tlast = 1'bx;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [255:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    // The output is held stalled, so that the gated output bank must still see its reset
    logic         m_axis_tready = 1'b0;
    logic         pclk = 1'b0;
    logic         presetn = 1'b1;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [7:0]   paddr = 'x;
    logic [31:0]  pwdata = 'x;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         irq;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 'x;
    logic [7:0]   scan_out;

    chest dut (.*);

    // Clocks
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #PCLK_PHASE;
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // Edges since each reset pin last changed
    int core_entered = 0;
    int core_left = 0;
    int apb_entered = 0;
    int apb_left = 0;

    // Both count again from each core reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            core_entered <= core_left > 0 ? 1 : core_entered + 1;
            core_left <= 0;
        end else if (core_entered > 0) begin
            core_left <= core_left + 1;
        end
    end

    always @(posedge pclk) begin
        if (!presetn)
            apb_entered <= apb_entered + 1;
        else if (apb_entered > 0)
            apb_left <= apb_left + 1;
    end

    // Checks
    int checks = 0;
    int failures = 0;

    task automatic expect_value(string name, logic [31:0] value, logic [31:0] wanted, string when);
        checks++;
        if (value !== wanted) begin
            failures++;
            if (failures <= MOST_REPORTS)
                $display("XCHECK FAIL %.3f ns: %s is %0b %s", $realtime / 1000.0, name, value, when);
        end
    endtask

    task automatic expect_known(string name, logic [31:0] value);
        checks++;
        if ($isunknown(value)) begin
            failures++;
            if (failures <= MOST_REPORTS)
                $display("XCHECK FAIL %.3f ns: %s is %0b after reset", $realtime / 1000.0, name, value);
        end
    endtask

    // Core outputs, sampled between clk edges
    always @(negedge clk) begin
        if (core_entered >= RESET_EDGES && core_left < RESET_EDGES) begin
            expect_value("s_axis_tready", s_axis_tready, 0, "in core reset");
            expect_value("m_axis_tvalid", m_axis_tvalid, 0, "in core reset");
            expect_value("m_axis_tlast", m_axis_tlast, 0, "in core reset");
        end
        if (core_left >= RESET_EDGES) begin
            expect_known("s_axis_tready", s_axis_tready);
            expect_known("m_axis_tvalid", m_axis_tvalid);
            expect_known("m_axis_tlast", m_axis_tlast);
        end
        if (core_left >= RESET_EDGES && apb_left >= RESET_EDGES)
            expect_known("scan_out", scan_out);
    end

    // Input stage after a core reset
    // While offering is set, a beat that starts no NDP is held valid from the
    // first clk cycle after the release. It must be taken within five cycles,
    // and the beats behind it at least one every two cycles.
    logic  offering = 1'b0;
    string offered_after = "";
    int    taken = 0;
    logic  ready_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            taken <= 0;
        else if (offering && core_left >= READY_EDGES && core_left < READY_EDGES + RATE_EDGES
                 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
            taken <= taken + 1;
    end

    always @(negedge clk) begin
        if (!rst_n)
            ready_seen = 1'b0;
        else if (offering && core_left >= 1 && core_left <= READY_EDGES && s_axis_tready === 1'b1)
            ready_seen = 1'b1;
        if (offering && core_left == READY_EDGES)
            expect_value("s_axis_tready seen high", ready_seen, 1, {"by five clk cycles after ", offered_after});
        if (offering && core_left == READY_EDGES + RATE_EDGES) begin
            checks++;
            if (taken < RATE_EDGES / 2) begin
                failures++;
                $display("XCHECK FAIL %.3f ns: %0d beats taken in the %0d cycles from the fifth after %s",
                         $realtime / 1000.0, taken, RATE_EDGES, offered_after);
            end
        end
    end

    task automatic offer_beats(logic [1:0] symbol, string after);
        @(posedge clk);
        offered_after = after;
        offering = 1'b1;
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= symbol;
        s_axis_tlast <= 1'b0;
        s_axis_tdata <= '0;
    endtask

    task automatic stop_beats();
        wait (core_left > READY_EDGES + RATE_EDGES);
        @(posedge clk);
        offering = 1'b0;
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 'x;
        s_axis_tlast <= 1'bx;
        s_axis_tdata <= 'x;
    endtask

    // APB outputs, sampled between pclk edges
    always @(negedge pclk) begin
        if (apb_entered >= RESET_EDGES && apb_left < RESET_EDGES) begin
            expect_value("pready", pready, 0, "in APB reset");
            expect_value("pslverr", pslverr, 0, "in APB reset");
            expect_value("prdata", prdata, 0, "in APB reset");
            expect_value("irq", irq, 0, "in APB reset");
        end
        if (apb_left >= RESET_EDGES) begin
            expect_known("pready", pready);
            expect_known("pslverr", pslverr);
            expect_known("irq", irq);
        end
    end

    // APB access from the first pclk cycle after the release
    task automatic access(logic write, logic [7:0] address, logic [31:0] data);
        int cycles = 0;
        @(posedge pclk);
        psel <= 1'b1;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do begin
            @(posedge pclk);
            cycles++;
        end while (pready !== 1'b1 && cycles < ACCESS_LIMIT);
        if (pready !== 1'b1) begin
            failures++;
            $display("XCHECK FAIL %.3f ns: access to 0x%h not complete after %0d pclk cycles", $realtime / 1000.0, address, cycles);
        end
        psel <= 1'b0;
        penable <= 1'b0;
        paddr <= 'x;
        pwdata <= 'x;
    endtask

    // Sequence
    // Both resets are asserted together for exactly their minimum length, after a
    // lead-in in which the unknown state runs free, and released together. Beats
    // with symbol index 2 are offered from the first clk cycle after the release.
    // Then START arms a capture, and the core reset alone, again for its minimum
    // length, is followed by beats with symbol index 1.
    initial begin
        #LEAD_IN;
        rst_n = 1'b0;
        presetn = 1'b0;
        #RESET_TIME;
        rst_n = 1'b1;
        presetn = 1'b1;

        fork
            begin
                offer_beats(2'd2, "both resets");
                stop_beats();
            end
            begin
                access(1'b0, 8'h2C, 'x);
                access(1'b1, 8'h80, 32'h0);
            end
        join

        access(1'b1, 8'h00, 32'h1);
        #(20 * CLK_PERIOD);
        expect_value("s_axis_tready", s_axis_tready, 1, "with a capture armed by START");
        @(negedge clk);
        rst_n = 1'b0;
        #RESET_TIME;
        rst_n = 1'b1;
        offer_beats(2'd1, "the core reset alone, after START");
        stop_beats();

        #RUN_OUT;

        if (core_left < RESET_EDGES || apb_left < RESET_EDGES) begin
            failures++;
            $display("XCHECK FAIL the run ended before both domains left reset");
        end
        $display("XCHECK END checks=%0d failures=%0d", checks, failures);
        $finish;
    end

endmodule
