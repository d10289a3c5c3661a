// Unit bench of the phase table, the rotators and the prefix adder
`timescale 1ns / 1ps

module tb_arith;

    localparam int MAX_ROTATIONS = 100000;
    localparam int ROM_LATENCY = 2;
    localparam int ROTATOR_LATENCY = 4;

    logic clk = 1'b0;
    logic rst;

    always #0.5 clk = ~clk;

    // Phase table feeding both rotators
    logic [9:0]         phase;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    phase_rom u_rom (
        .clk    (clk),
        .phase  (phase),
        .cosine (cosine),
        .sine   (sine)
    );

    logic                     in_valid;
    logic signed [17:0]       in_i;
    logic signed [17:0]       in_q;
    logic [1:0]               extra_shift;
    logic                     wide_valid;
    logic signed [15:0]       wide_i;
    logic signed [15:0]       wide_q;
    logic                     narrow_valid;
    logic signed [15:0]       narrow_i;
    logic signed [15:0]       narrow_q;
    logic                     shared_valid;
    logic signed [15:0]       shared_i;
    logic signed [15:0]       shared_q;

    complex_rotator #(
        .WIDTH           (18),
        .SHIFT           (15),
        .MAX_EXTRA_SHIFT (2)
    ) u_wide (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .cosine      (cosine),
        .sine        (sine),
        .extra_shift (extra_shift),
        .out_valid   (wide_valid),
        .out_i       (wide_i),
        .out_q       (wide_q)
    );

    complex_rotator #(
        .WIDTH (16),
        .SHIFT (15)
    ) u_narrow (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_i        (in_i[15:0]),
        .in_q        (in_q[15:0]),
        .cosine      (cosine),
        .sine        (sine),
        .extra_shift (2'd0),
        .out_valid   (narrow_valid),
        .out_i       (narrow_i),
        .out_q       (narrow_q)
    );

    // Derotation on a despread rotator: the narrow sample sign-extended into
    // the wide core with no extra shift must give the narrow result
    complex_rotator #(
        .WIDTH           (18),
        .SHIFT           (15),
        .MAX_EXTRA_SHIFT (2)
    ) u_shared (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_i        (18'($signed(in_i[15:0]))),
        .in_q        (18'($signed(in_q[15:0]))),
        .cosine      (cosine),
        .sine        (sine),
        .extra_shift (2'd0),
        .out_valid   (shared_valid),
        .out_i       (shared_i),
        .out_q       (shared_q)
    );

    // Prefix adders
    logic [17:0] add_a18;
    logic [17:0] add_b18;
    logic [17:0] add_sum18;
    logic        add_carry18;
    logic [39:0] add_a40;
    logic [39:0] add_b40;
    logic [39:0] add_sum40;
    logic        add_carry40;
    logic [2:0]  add_a3;
    logic [2:0]  add_b3;
    logic [2:0]  add_sum3;
    logic        add_carry3;
    logic        add_carry_in;

    prefix_adder #(.WIDTH(18)) u_add18 (
        .a         (add_a18),
        .b         (add_b18),
        .carry_in  (add_carry_in),
        .sum       (add_sum18),
        .carry_out (add_carry18)
    );

    prefix_adder #(.WIDTH(40)) u_add40 (
        .a         (add_a40),
        .b         (add_b40),
        .carry_in  (add_carry_in),
        .sum       (add_sum40),
        .carry_out (add_carry40)
    );

    prefix_adder #(.WIDTH(3)) u_add3 (
        .a         (add_a3),
        .b         (add_b3),
        .carry_in  (add_carry_in),
        .sum       (add_sum3),
        .carry_out (add_carry3)
    );

    logic [15:0] table_words [3*1024];
    logic [19:0] rotation_words [8*MAX_ROTATIONS];
    int          rotations;
    int          errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR %s", message);
        end
    endtask

    // Rotator results in input order
    int checked = 0;

    always @(posedge clk) begin
        if (!rst && wide_valid) begin
            int base;
            base = 8 * checked;
            if (!narrow_valid || !shared_valid) begin
                fail("rotator valid bits differ");
            end
            if (shared_i !== rotation_words[base+6][15:0] || shared_q !== rotation_words[base+7][15:0]) begin
                fail($sformatf("shared rotation %0d gave (%0d, %0d), expected (%0d, %0d)", checked,
                               shared_i, shared_q, $signed(rotation_words[base+6][15:0]),
                               $signed(rotation_words[base+7][15:0])));
            end
            if (wide_i !== rotation_words[base+4][15:0] || wide_q !== rotation_words[base+5][15:0]) begin
                fail($sformatf("wide rotation %0d gave (%0d, %0d), expected (%0d, %0d)", checked,
                               wide_i, wide_q, $signed(rotation_words[base+4][15:0]),
                               $signed(rotation_words[base+5][15:0])));
            end
            if (narrow_i !== rotation_words[base+6][15:0] || narrow_q !== rotation_words[base+7][15:0]) begin
                fail($sformatf("narrow rotation %0d gave (%0d, %0d), expected (%0d, %0d)", checked,
                               narrow_i, narrow_q, $signed(rotation_words[base+6][15:0]),
                               $signed(rotation_words[base+7][15:0])));
            end
            checked <= checked + 1;
        end
    end

    initial begin
        string folder;

        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        $readmemh($sformatf("%s/table.hex", folder), table_words);
        if (!$value$plusargs("rotations=%d", rotations) || rotations > MAX_ROTATIONS) begin
            $fatal(1, "no or too large +rotations=N");
        end
        $readmemh($sformatf("%s/rotations.hex", folder), rotation_words, 0, 8 * rotations - 1);

        // Adders against the built-in sum
        for (int i = 0; i < 100000; i++) begin
            add_a18 = 18'($urandom);
            add_b18 = (i % 5 == 0) ? ~add_a18 : 18'($urandom);
            add_a40 = {$urandom, $urandom};
            add_b40 = (i % 5 == 0) ? ~add_a40 : {$urandom, $urandom};
            add_a3 = 3'($urandom);
            add_b3 = 3'($urandom);
            add_carry_in = 1'($urandom);
            #0.1;
            if ({add_carry18, add_sum18} !== 19'(add_a18) + 19'(add_b18) + 19'(add_carry_in)) begin
                fail($sformatf("18-bit adder: %h + %h + %0d gave %h", add_a18, add_b18, add_carry_in,
                               {add_carry18, add_sum18}));
            end
            if ({add_carry40, add_sum40} !== 41'(add_a40) + 41'(add_b40) + 41'(add_carry_in)) begin
                fail($sformatf("40-bit adder: %h + %h + %0d gave %h", add_a40, add_b40, add_carry_in,
                               {add_carry40, add_sum40}));
            end
            if ({add_carry3, add_sum3} !== 4'(add_a3) + 4'(add_b3) + 4'(add_carry_in)) begin
                fail($sformatf("3-bit adder: %h + %h + %0d gave %h", add_a3, add_b3, add_carry_in,
                               {add_carry3, add_sum3}));
            end
        end

        // Inputs change on the falling edge
        rst = 1'b1;
        in_valid = 1'b0;
        phase = '0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Every phase through the table
        for (int p = 0; p < 1024 + ROM_LATENCY; p++) begin
            @(negedge clk);
            if (p >= ROM_LATENCY) begin
                int q;
                q = p - ROM_LATENCY;
                if (cosine !== table_words[3*q+1] || sine !== table_words[3*q+2]) begin
                    fail($sformatf("table(%0d) gave (%0d, %0d), expected (%0d, %0d)", q, cosine, sine,
                                   $signed(table_words[3*q+1]), $signed(table_words[3*q+2])));
                end
            end
            if (p < 1024) begin
                phase = 10'(p);
            end
        end

        // Rotations in blocks of one extra shift, which is a setting: the
        // rotator drains before it changes. Within a block the phase goes
        // first and the sample follows when the table output is ready.
        for (int first = 0; first < rotations;) begin
            int last;
            last = first;
            while (last < rotations && rotation_words[8*last+1] == rotation_words[8*first+1]) begin
                last++;
            end
            in_valid = 1'b0;
            repeat (ROTATOR_LATENCY) @(negedge clk);
            extra_shift = rotation_words[8*first+1][1:0];
            for (int i = first; i < last + ROM_LATENCY; i++) begin
                if (i < last) begin
                    phase = rotation_words[8*i][9:0];
                end
                in_valid = 1'b0;
                if (i >= first + ROM_LATENCY) begin
                    int j;
                    j = i - ROM_LATENCY;
                    in_valid = 1'b1;
                    in_i = rotation_words[8*j+2][17:0];
                    in_q = rotation_words[8*j+3][17:0];
                end
                @(negedge clk);
            end
            first = last;
        end
        in_valid = 1'b0;
        repeat (10) @(negedge clk);

        if (checked != rotations) begin
            fail($sformatf("%0d rotations checked of %0d", checked, rotations));
        end
        $display("prefix adders, phase table and %0d rotations checked", checked);
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
