// Denoise lane: transform to taps, tap window and transform back for the
// stream pairs of one lane.
//
// One engine does every transform of the four-step 16 x 32 decomposition, at
// four samples a cycle: F1 (16-point inverse, W512 twiddles), F2 (32-point
// inverse, window), I1 (32-point forward, W512 twiddles) and I2 (16-point
// forward). The input transposer turns stream words and column groups into
// the engine's lane order, the output transposer turns engine cycles back
// into quads of the lane store or words of the stream macro, and four
// rotators apply the W512 twiddles of F1 and I1 on the way to the store.
module lane #(
    parameter int LANE = 0,
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         start,
    input  logic [2:0]   ltf_count,
    input  logic [8:0]   win_start,
    input  logic [9:0]   win_len,
    output logic [1:0]   buf_sel,
    output logic         buf_ce,
    output logic         buf_we,
    output logic [7:0]   buf_addr,
    output logic [127:0] buf_wdata,
    input  logic [127:0] buf_rdata,
    output logic         done,
    output logic [15:0]  pair_cycles
);

    // Sequencer
    logic            read_request;
    logic [6:0]      read_quad;
    logic            write_request;
    logic [6:0]      write_quad;
    logic            stage_from_rotators;
    logic            transpose_in_start;
    logic            transpose_in_from_buffer;
    logic            engine_start;
    logic            engine_from_transpose;
    logic            sixteen_point;
    logic            sigma_negative;
    logic [1:0]      scale;
    logic            window_enable;
    logic [8:0]      window_start;
    logic [9:0]      window_length;
    logic [3:0]      window_row;
    logic [2:0]      window_step;
    logic            transpose_out_start;
    logic [3:0][9:0] rotator_phase;
    logic            rotator_enable;

    lane_ctrl #(
        .LANE  (LANE),
        .LANES (LANES)
    ) u_ctrl (
        .clk                      (clk),
        .rst                      (rst),
        .start                    (start),
        .ltf_count                (ltf_count),
        .win_start                (win_start),
        .win_len                  (win_len),
        .buf_sel                  (buf_sel),
        .buf_ce                   (buf_ce),
        .buf_we                   (buf_we),
        .buf_addr                 (buf_addr),
        .read_request             (read_request),
        .read_quad                (read_quad),
        .write_request            (write_request),
        .write_quad               (write_quad),
        .stage_from_rotators      (stage_from_rotators),
        .transpose_in_start       (transpose_in_start),
        .transpose_in_from_buffer (transpose_in_from_buffer),
        .engine_start             (engine_start),
        .engine_from_transpose    (engine_from_transpose),
        .sixteen_point            (sixteen_point),
        .sigma_negative           (sigma_negative),
        .scale                    (scale),
        .window_enable            (window_enable),
        .window_start             (window_start),
        .window_length            (window_length),
        .window_row               (window_row),
        .window_step              (window_step),
        .transpose_out_start      (transpose_out_start),
        .rotator_phase            (rotator_phase),
        .rotator_enable           (rotator_enable),
        .done                     (done),
        .pair_cycles              (pair_cycles)
    );

    // Stream macro read data, registered as it leaves the macro
    logic [3:0][31:0] buffer_data;

    always_ff @(posedge clk) begin
        buffer_data <= buf_rdata;
    end

    // Lane store
    logic [3:0][31:0] store_data;
    logic [3:0][31:0] store_write_data;
    logic [3:0][31:0] staged_data;

    lane_store u_store (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_request  (read_request),
        .read_quad     (read_quad),
        .read_data     (store_data),
        .write_request (write_request),
        .write_quad    (write_quad),
        .write_data    (store_write_data),
        .staged_data   (staged_data)
    );

    // The store's staged write data also carries the I2 words to the macro
    assign buf_wdata = staged_data;

    // Input transposer: rows of four tones or quads to lanes of one column
    logic [3:0][31:0] transpose_in_data;
    logic [3:0][31:0] column_data;

    assign transpose_in_data = transpose_in_from_buffer ? buffer_data : store_data;

    transpose4 #(
        .WIDTH   (32),
        .ROWS    ({2'd3, 2'd2, 2'd1, 2'd0}),
        .COLUMNS ({2'd3, 2'd1, 2'd2, 2'd0})
    ) u_transpose_in (
        .clk      (clk),
        .start    (transpose_in_start),
        .in_data  (transpose_in_data),
        .out_data (column_data)
    );

    // Engine
    logic [3:0][31:0] engine_in;
    logic [3:0][15:0] engine_in_re;
    logic [3:0][15:0] engine_in_im;
    logic [3:0][15:0] engine_out_re;
    logic [3:0][15:0] engine_out_im;
    logic [3:0][31:0] engine_out;
    logic [3:0]       keep;

    assign engine_in = engine_from_transpose ? column_data : store_data;

    for (genvar b = 0; b < 4; b++) begin : g_split
        assign engine_in_re[b] = engine_in[b][15:0];
        assign engine_in_im[b] = engine_in[b][31:16];
        assign engine_out[b] = {engine_out_im[b], engine_out_re[b]};
    end

    window_mask u_window (
        .clk    (clk),
        .enable (window_enable),
        .start  (window_start),
        .length (window_length),
        .row    (window_row),
        .step   (window_step),
        .keep   (keep)
    );

    dft_engine u_engine (
        .clk            (clk),
        .start          (engine_start),
        .sixteen_point  (sixteen_point),
        .sigma_negative (sigma_negative),
        .scale          (scale),
        .keep           (keep),
        .in_re          (engine_in_re),
        .in_im          (engine_in_im),
        .out_re         (engine_out_re),
        .out_im         (engine_out_im)
    );

    // Output transposer: engine cycles to quads or tone words
    logic [3:0][31:0] quad_data;

    transpose4 #(
        .WIDTH   (32),
        .ROWS    ({2'd3, 2'd1, 2'd2, 2'd0}),
        .COLUMNS ({2'd3, 2'd2, 2'd1, 2'd0})
    ) u_transpose_out (
        .clk      (clk),
        .start    (transpose_out_start),
        .in_data  (engine_out),
        .out_data (quad_data)
    );

    // W512 rotators
    // They work only in F1 and I1, so their tables and pipelines have a clock
    // of their own that stops in F2 and I2.
    logic             rotator_clk;
    logic [3:0][31:0] rotated_data;

    clock_gate u_gate_rotators (
        .clk         (clk),
        .enable      (rotator_enable || rst),
        .test_enable (test_mode),
        .gated_clk   (rotator_clk)
    );

    for (genvar t = 0; t < 4; t++) begin : g_rotator
        logic signed [15:0] cosine;
        logic signed [15:0] sine;
        logic signed [15:0] rotated_re;
        logic signed [15:0] rotated_im;

        lane_phase_table #(
            .ROTATOR (t)
        ) u_table (
            .clk    (rotator_clk),
            .phase  (rotator_phase[t]),
            .cosine (cosine),
            .sine   (sine)
        );

        complex_rotator #(
            .WIDTH (16),
            .SHIFT (15)
        ) u_rotator (
            .clk         (rotator_clk),
            .rst         (rst),
            .in_valid    (1'b1),
            .in_i        (quad_data[t][15:0]),
            .in_q        (quad_data[t][31:16]),
            .cosine      (cosine),
            .sine        (sine),
            .extra_shift (2'd0),
            .out_valid   (),
            .out_i       (rotated_re),
            .out_q       (rotated_im)
        );

        assign rotated_data[t] = {rotated_im, rotated_re};
    end

    assign store_write_data = stage_from_rotators ? rotated_data : quad_data;

endmodule
