// Transform engine against the model's 16-point and 32-point DFTs
`timescale 1ns / 1ps

module dft_engine_tb;

    localparam int DEPTH = 8192;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    string folder;
    string name;
    logic [27:0]  config_word [1];
    logic [131:0] stimulus [DEPTH];
    logic [131:0] expected [DEPTH];

    logic             start;
    logic             sixteen_point;
    logic             sigma_negative;
    logic [1:0]       scale;
    logic [3:0][15:0] in_re;
    logic [3:0][15:0] in_im;
    logic [3:0][15:0] out_re;
    logic [3:0][15:0] out_im;

    dft_engine dut (
        .clk            (clk),
        .start          (start),
        .sixteen_point  (sixteen_point),
        .sigma_negative (sigma_negative),
        .scale          (scale),
        .keep           (4'hf),
        .in_re          (in_re),
        .in_im          (in_im),
        .out_re         (out_re),
        .out_im         (out_im)
    );

    string suffixes [3] = '{"_cfg.hex", "_in.hex", "_out.hex"};
    int total;
    int checked;
    int errors;

    initial begin
        if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("case=%s", name)) begin
            $display("BENCH FAIL: give +dir= and +case=");
            $finish;
        end
        foreach (suffixes[i]) begin
            int handle;
            handle = $fopen({folder, "/", name, suffixes[i]}, "r");
            if (handle == 0) begin
                $display("BENCH FAIL: no %s%s in %s", name, suffixes[i], folder);
                $finish;
            end
            $fclose(handle);
        end
        $readmemh({folder, "/", name, "_cfg.hex"}, config_word);
        $readmemh({folder, "/", name, "_in.hex"}, stimulus);
        $readmemh({folder, "/", name, "_out.hex"}, expected);
        sixteen_point = config_word[0][27:24] != 4'd0;
        sigma_negative = config_word[0][23:20] != 4'd0;
        scale = config_word[0][17:16];
        total = int'(config_word[0][15:0]);
        if (total == 0 || total > DEPTH) begin
            $display("BENCH FAIL: bad configuration %h", config_word[0]);
            $finish;
        end

        checked = 0;
        errors = 0;
        start = 1'b0;
        in_re = '0;
        in_im = '0;
        @(posedge clk);
        for (int t = 0; t < total; t++) begin
            #0.1;
            start = stimulus[t][128];
            for (int b = 0; b < 4; b++) begin
                in_re[b] = stimulus[t][32*b +: 16];
                in_im[b] = stimulus[t][32*b+16 +: 16];
            end
            #0.3;
            if (expected[t][128]) begin
                checked++;
                for (int d = 0; d < 4; d++) begin
                    if (out_re[d] !== expected[t][32*d +: 16] || out_im[d] !== expected[t][32*d+16 +: 16]) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("cycle %0d lane %0d: got %h %h, model %h %h", t, d, out_re[d], out_im[d],
                                     expected[t][32*d +: 16], expected[t][32*d+16 +: 16]);
                        end
                    end
                end
            end
            @(posedge clk);
        end

        $display("%s: %0d output cycles checked, %0d lane mismatches", name, checked, errors);
        if (checked == 0 || errors != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
