// Buffer port multiplexer bench
`timescale 1ps/1ps

module tb_buffer;

    localparam int LANES = 1;
    localparam int CYCLES = 20000;
    localparam int WORDS = 16;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic test_mode = 1'b0;

    always #354 clk = !clk;

    logic [1:0]              owner = 2'd0;
    logic [3:0]              capture_ce = '0;
    logic [3:0]              capture_we = '0;
    logic [3:0][7:0]         capture_addr = '0;
    logic [3:0][127:0]       capture_wdata = '0;
    logic [3:0]              derotate_active = '0;
    logic [3:0]              derotate_ce = '0;
    logic [3:0]              derotate_we = '0;
    logic [3:0][7:0]         derotate_addr = '0;
    logic [3:0][127:0]       derotate_wdata = '0;
    logic [3:0]              despread_ce = '0;
    logic [3:0]              despread_we = '0;
    logic [3:0][7:0]         despread_addr = '0;
    logic [3:0][127:0]       despread_wdata = '0;
    logic [LANES-1:0][1:0]   lane_select = '0;
    logic [LANES-1:0]        lane_ce = '0;
    logic [LANES-1:0]        lane_we = '0;
    logic [LANES-1:0][7:0]   lane_addr = '0;
    logic [LANES-1:0][127:0] lane_wdata = '0;
    logic [LANES-1:0][127:0] lane_rdata;
    logic [3:0]              readout_ce = '0;
    logic [3:0][7:0]         readout_addr = '0;
    logic [3:0][127:0]       rdata;

    buffer #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .owner           (owner),
        .capture_ce      (capture_ce),
        .capture_we      (capture_we),
        .capture_addr    (capture_addr),
        .capture_wdata   (capture_wdata),
        .derotate_active (derotate_active),
        .derotate_ce     (derotate_ce),
        .derotate_we     (derotate_we),
        .derotate_addr   (derotate_addr),
        .derotate_wdata  (derotate_wdata),
        .despread_ce     (despread_ce),
        .despread_we     (despread_we),
        .despread_addr   (despread_addr),
        .despread_wdata  (despread_wdata),
        .lane_select     (lane_select),
        .lane_ce         (lane_ce),
        .lane_we         (lane_we),
        .lane_addr       (lane_addr),
        .lane_wdata      (lane_wdata),
        .lane_rdata      (lane_rdata),
        .readout_ce      (readout_ce),
        .readout_addr    (readout_addr),
        .rdata           (rdata)
    );

    // Macro pins, by hierarchy
    logic [3:0]        pin_ce;
    logic [3:0]        pin_we;
    logic [3:0][7:0]   pin_addr;
    logic [3:0][127:0] pin_wdata;

    assign pin_ce[0] = dut.g_macro[0].u_ram.chip_enable;
    assign pin_ce[1] = dut.g_macro[1].u_ram.chip_enable;
    assign pin_ce[2] = dut.g_macro[2].u_ram.chip_enable;
    assign pin_ce[3] = dut.g_macro[3].u_ram.chip_enable;
    assign pin_we[0] = dut.g_macro[0].u_ram.write_enable;
    assign pin_we[1] = dut.g_macro[1].u_ram.write_enable;
    assign pin_we[2] = dut.g_macro[2].u_ram.write_enable;
    assign pin_we[3] = dut.g_macro[3].u_ram.write_enable;
    assign pin_addr[0] = dut.g_macro[0].u_ram.address;
    assign pin_addr[1] = dut.g_macro[1].u_ram.address;
    assign pin_addr[2] = dut.g_macro[2].u_ram.address;
    assign pin_addr[3] = dut.g_macro[3].u_ram.address;
    assign pin_wdata[0] = dut.g_macro[0].u_ram.write_data;
    assign pin_wdata[1] = dut.g_macro[1].u_ram.write_data;
    assign pin_wdata[2] = dut.g_macro[2].u_ram.write_data;
    assign pin_wdata[3] = dut.g_macro[3].u_ram.write_data;

    // Reference selects, contents and lane read return
    logic [3:0]   model_capture;
    logic [3:0]   model_derotate;
    logic [3:0]   model_despread;
    logic [3:0]   model_lanes;
    logic [3:0]   model_readout;
    logic [127:0] model_memory [4][WORDS];
    bit           model_written [4][WORDS];
    logic [1:0]   model_lane_macro;

    logic [3:0]        expect_ce;
    logic [3:0]        expect_we;
    logic [3:0][7:0]   expect_addr;
    logic [3:0][127:0] expect_wdata;

    int errors = 0;
    int pin_checks = 0;
    int data_checks = 0;
    int reads = 0;
    int writes = 0;

    task automatic report(input string text);
        errors++;
        if (errors <= 10)
            $display("ERROR %0t: %s", $time, text);
    endtask

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // The owner of each macro's pins in this cycle, from the reference selects
    task automatic expected_pins();
        for (int m = 0; m < 4; m++) begin
            expect_ce[m] = 1'b0;
            expect_we[m] = 1'b0;
            expect_addr[m] = 'x;
            expect_wdata[m] = 'x;
            if (model_capture[m] && capture_ce[m]) begin
                expect_ce[m] = 1'b1;
                expect_we[m] = capture_we[m];
                expect_addr[m] = capture_addr[m];
                expect_wdata[m] = capture_wdata[m];
            end else if (model_derotate[m] && derotate_ce[m]) begin
                expect_ce[m] = 1'b1;
                expect_we[m] = derotate_we[m];
                expect_addr[m] = derotate_addr[m];
                expect_wdata[m] = derotate_wdata[m];
            end else if (model_despread[m] && despread_ce[m]) begin
                expect_ce[m] = 1'b1;
                expect_we[m] = despread_we[m];
                expect_addr[m] = despread_addr[m];
                expect_wdata[m] = despread_wdata[m];
            end else if (model_lanes[m] && lane_select[0] == 2'(m) && lane_ce[0]) begin
                expect_ce[m] = 1'b1;
                expect_we[m] = lane_we[0];
                expect_addr[m] = lane_addr[0];
                expect_wdata[m] = lane_wdata[0];
            end else if (model_readout[m] && readout_ce[m]) begin
                expect_ce[m] = 1'b1;
                expect_addr[m] = readout_addr[m];
            end
        end
    endtask

    // Random requests of every unit, with the owner held for 1 to 12 cycles.
    // Capture never enables a macro that derotation claims or holds.
    int hold_left = 0;

    task automatic drive();
        if (hold_left == 0) begin
            owner = 2'($urandom_range(3));
            hold_left = $urandom_range(12, 1);
        end
        hold_left--;
        derotate_active = 4'($urandom);
        capture_ce = 4'($urandom) & ~(derotate_active | model_derotate);
        capture_we = 4'($urandom);
        derotate_ce = 4'($urandom);
        derotate_we = 4'($urandom);
        despread_ce = 4'($urandom);
        despread_we = 4'($urandom);
        readout_ce = 4'($urandom);
        lane_select[0] = 2'($urandom);
        lane_ce[0] = 1'($urandom);
        lane_we[0] = 1'($urandom);
        lane_addr[0] = 8'($urandom_range(WORDS - 1));
        lane_wdata[0] = random_word();
        for (int m = 0; m < 4; m++) begin
            capture_addr[m] = 8'($urandom_range(WORDS - 1));
            derotate_addr[m] = 8'($urandom_range(WORDS - 1));
            despread_addr[m] = 8'($urandom_range(WORDS - 1));
            readout_addr[m] = 8'($urandom_range(WORDS - 1));
            capture_wdata[m] = random_word();
            derotate_wdata[m] = random_word();
            despread_wdata[m] = random_word();
        end
    endtask

    initial begin
        int seed;
        logic [3:0] read_done;
        logic [3:0][7:0] read_address;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        model_capture = 4'b1111;
        model_derotate = '0;
        model_despread = '0;
        model_lanes = '0;
        model_readout = '0;
        model_lane_macro = 2'd0;
        repeat (3) @(posedge clk);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            rst = cycle < 2 || (cycle % 5000) == 4999;
            drive();
            #1;
            expected_pins();

            // Pins of every macro against the owner's request
            for (int m = 0; m < 4; m++) begin
                pin_checks++;
                if (pin_ce[m] !== expect_ce[m])
                    report($sformatf("macro %0d chip_enable %b, expected %b", m, pin_ce[m], expect_ce[m]));
                else if (expect_ce[m] && pin_we[m] !== expect_we[m])
                    report($sformatf("macro %0d write_enable %b, expected %b", m, pin_we[m], expect_we[m]));
                else if (expect_ce[m] && pin_addr[m] !== expect_addr[m])
                    report($sformatf("macro %0d address %0d, expected %0d", m, pin_addr[m], expect_addr[m]));
                else if (expect_ce[m] && expect_we[m] && pin_wdata[m] !== expect_wdata[m])
                    report($sformatf("macro %0d write data differs", m));
            end

            read_done = expect_ce;
            read_address = expect_addr;
            @(posedge clk);
            #1;

            // Read data of every enabled macro, taken before its write
            for (int m = 0; m < 4; m++) begin
                if (read_done[m]) begin
                    int word;
                    word = int'(read_address[m]);
                    reads++;
                    if (model_written[m][word]) begin
                        data_checks++;
                        if (rdata[m] !== model_memory[m][word])
                            report($sformatf("macro %0d word %0d reads %h, written %h", m, word, rdata[m],
                                             model_memory[m][word]));
                    end
                    if (expect_we[m]) begin
                        writes++;
                        model_memory[m][word] = expect_wdata[m];
                        model_written[m][word] = 1'b1;
                    end
                end
            end

            // Lane read return follows the macro of the lane's last read
            if (rst)
                model_lane_macro = 2'd0;
            else if (lane_ce[0] && !lane_we[0])
                model_lane_macro = lane_select[0];
            if (!rst && lane_rdata[0] !== rdata[model_lane_macro])
                report($sformatf("lane read data is not macro %0d's", model_lane_macro));

            // Registered selects
            if (rst) begin
                model_capture = 4'b1111;
                model_derotate = '0;
                model_despread = '0;
                model_lanes = '0;
                model_readout = '0;
            end else begin
                model_capture = {4{owner == 2'd0}} & ~derotate_active;
                model_derotate = {4{owner == 2'd0}} & derotate_active;
                model_despread = {4{owner == 2'd1}};
                model_lanes = {4{owner == 2'd2}};
                model_readout = {4{owner == 2'd3}};
            end
        end

        $display("%0d pin checks, %0d reads, %0d writes, %0d read data checks, %0d errors", pin_checks, reads,
                 writes, data_checks, errors);
        if (errors == 0 && data_checks > 1000)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
