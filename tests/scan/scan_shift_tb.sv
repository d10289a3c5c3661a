// Scan shift through every chain of a netlist, driven from memory files
`timescale 1ns/10ps
module scan_shift_tb;

    logic shift_clock;

    // Ports, instance, sizes, files and the state dump, written for each netlist
    `include "scan_shift_dut.svh"

    logic [CHAINS-1:0] chain_in;
    logic [CHAINS-1:0] chain_out;
    logic [CHAINS-1:0] stimulus [CYCLES];
    logic [CHAINS-1:0] expected [CYCLES];
    logic [CHAINS-1:0] checked [CYCLES];
    int result;
    int mismatches;

    assign scan_in_bits = chain_in;
    assign chain_out = scan_out_bits;

    // Shift
    // The scan input changes after the falling edge and the scan output is compared
    // just before the next rising edge, so the flops' output delay is never close to
    // either.
    initial begin
        $readmemb(STIMULUS_FILE, stimulus);
        $readmemb(EXPECTED_FILE, expected);
        $readmemb(CHECKED_FILE, checked);
        result = $fopen(RESULT_FILE, "w");
        mismatches = 0;
        shift_clock = 1'b0;
        chain_in = '0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            chain_in = stimulus[cycle];
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (checked[cycle][chain] && chain_out[chain] !== expected[cycle][chain]) begin
                    $fwrite(result, "mismatch %0d %0d %b %b\n", chain, cycle, chain_out[chain], expected[cycle][chain]);
                    mismatches++;
                end
            end
            #1 shift_clock = 1'b1;
            #5 shift_clock = 1'b0;
        end
        #1;
        dump_state(result);
        $fwrite(result, "end %0d\n", mismatches);
        $fclose(result);
        if (mismatches != 0) begin
            $error("scan shift: %0d scan output bits differ from the prediction", mismatches);
        end
        $finish;
    end

endmodule
