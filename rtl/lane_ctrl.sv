// Sequencer of one denoise lane.
//
// Each vector (one chain of one stream) runs four passes on fixed cycles of
// a vector timer: F1 from the stream macro into the lane store, F2 (taps,
// window) and I1 (back from taps) in place, and I2 back into the stream
// macro. Every read, write, start and select of a pass sits at a fixed
// offset from the pass start, so the passes overlap where their resources
// and data allow it. The lane takes streams LANE, LANE + LANES and so on
// below the LTF count, chain 0 and then chain 1 of each.
module lane_ctrl #(
    parameter int LANE = 0,
    parameter int LANES = 2
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            start,
    input  logic [2:0]      ltf_count,
    input  logic [8:0]      win_start,
    input  logic [9:0]      win_len,

    // Stream macro port
    output logic [1:0]      buf_sel,
    output logic            buf_ce,
    output logic            buf_we,
    output logic [7:0]      buf_addr,

    // Lane store requests
    output logic            read_request,
    output logic [6:0]      read_quad,
    output logic            write_request,
    output logic [6:0]      write_quad,
    output logic            stage_from_rotators,

    // Datapath control
    output logic            transpose_in_start,
    output logic            transpose_in_from_buffer,
    output logic            engine_start,
    output logic            engine_from_transpose,
    output logic            sixteen_point,
    output logic            sigma_negative,
    output logic [1:0]      scale,
    output logic            window_enable,
    output logic [8:0]      window_start,
    output logic [9:0]      window_length,
    output logic [3:0]      window_row,
    output logic [2:0]      window_step,
    output logic            transpose_out_start,
    output logic [3:0][9:0] rotator_phase,
    output logic            rotator_enable,

    output logic            done,
    output logic [15:0]     pair_cycles
);

    // Pipeline latencies, in cycles from request or input to registered result
    localparam int READ_LATENCY = 3;
    localparam int TRANSPOSE_LATENCY = 3;
    localparam int ENGINE_16 = 19;
    localparam int ENGINE_32 = 17;
    localparam int PHASE_LEAD = 3;
    localparam int ROTATOR_LATENCY = 4;

    // Offsets within a pass, from its first read request
    localparam int F1_ENGINE_IN = READ_LATENCY + TRANSPOSE_LATENCY;
    localparam int F1_ENGINE_OUT = F1_ENGINE_IN + ENGINE_16;
    localparam int F1_ROTATE = F1_ENGINE_OUT + TRANSPOSE_LATENCY;
    localparam int F1_WRITE = F1_ROTATE + ROTATOR_LATENCY;
    localparam int F2_ENGINE_IN = READ_LATENCY;
    localparam int F2_ENGINE_OUT = F2_ENGINE_IN + ENGINE_32;
    localparam int F2_WRITE = F2_ENGINE_OUT + TRANSPOSE_LATENCY;
    localparam int I1_ENGINE_OUT = F2_ENGINE_OUT;
    localparam int I1_ROTATE = I1_ENGINE_OUT + TRANSPOSE_LATENCY;
    localparam int I1_WRITE = I1_ROTATE + ROTATOR_LATENCY;
    localparam int I2_ENGINE_IN = F1_ENGINE_IN;
    localparam int I2_ENGINE_OUT = F1_ENGINE_OUT;
    localparam int I2_WRITE = I2_ENGINE_OUT + TRANSPOSE_LATENCY;

    // Pass starts within a vector. F2 may feed the engine 11 cycles after the
    // last 16-point input of F1, and F1 has written every quad of a row by the
    // time F2 reads it. I1 follows F2 back to back. I2 reads column group 0
    // one row a cycle while I1 writes a row every 8 cycles, so I2 starts when
    // it reaches row 15 one cycle after I1 wrote its quad. The next F1 waits
    // for the last I2 word, since both use the one port of the stream macro.
    localparam int F2_START = F1_ENGINE_IN + 127 + 11 - F2_ENGINE_IN;
    localparam int I1_START = F2_START + 128;
    localparam int I2_START = I1_START + I1_WRITE + 8 * 15 + 1 - 15;
    localparam int VECTOR = I2_START + I2_WRITE + 128;

    // Run state
    logic       busy;
    logic       finishing;
    logic [1:0] stream;
    logic       chain;
    logic [9:0] time_in_vector;
    logic [2:0] streams;
    logic       last_vector;
    logic [15:0] pair_count;

    logic [2:0] next_stream;

    assign next_stream = 3'(stream) + 3'(LANES);
    assign last_vector = chain && (next_stream >= streams);

    // Timer and run flag of the next cycle, for the datapath controls below
    logic       vector_end;
    logic [9:0] next_time;
    logic       next_busy;

    assign vector_end = time_in_vector == 10'(VECTOR - 1);

    always_comb begin
        if (start) begin
            next_time = '0;
            next_busy = 3'(LANE) < ltf_count;
        end else if (busy) begin
            next_time = vector_end ? 10'd0 : time_in_vector + 10'd1;
            next_busy = !(vector_end && last_vector);
        end else begin
            next_time = time_in_vector;
            next_busy = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            finishing <= 1'b0;
            stream <= 2'd0;
            chain <= 1'b0;
            time_in_vector <= '0;
            streams <= 3'd0;
            window_start <= '0;
            window_length <= '0;
            pair_count <= '0;
            pair_cycles <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                streams <= ltf_count;
                window_start <= win_start;
                window_length <= win_len;
                pair_cycles <= '0;
                stream <= 2'(LANE);
                chain <= 1'b0;
                time_in_vector <= '0;
                pair_count <= 16'd1;
                busy <= 3'(LANE) < ltf_count;
                finishing <= !(3'(LANE) < ltf_count);
            end else if (busy) begin
                pair_count <= pair_count + 16'd1;
                time_in_vector <= next_time;
                if (vector_end) begin
                    chain <= !chain;
                    if (chain) begin
                        // The last write of the pair shows in the next cycle
                        pair_count <= 16'd1;
                        if (pair_count + 16'd1 > pair_cycles) begin
                            pair_cycles <= pair_count + 16'd1;
                        end
                        stream <= next_stream[1:0];
                    end
                    if (last_vector) begin
                        busy <= 1'b0;
                        finishing <= 1'b1;
                    end
                end
            end else if (finishing) begin
                finishing <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Pass-relative times; each is only used inside its own window
    logic [9:0] f1_time;
    logic [9:0] f2_time;
    logic [9:0] i1_time;
    logic [9:0] i2_time;

    assign f1_time = time_in_vector;
    assign f2_time = time_in_vector - 10'(F2_START);
    assign i1_time = time_in_vector - 10'(I1_START);
    assign i2_time = time_in_vector - 10'(I2_START);

    function automatic logic in_window(input logic [9:0] value, input int first);
        return value >= 10'(first) && value < 10'(first + 128);
    endfunction

    // Slot counters of each window
    logic [6:0] f1_rotate_slot;
    logic [6:0] f1_write_slot;
    logic [6:0] f2_write_slot;
    logic [6:0] f2_keep_slot;
    logic [6:0] i1_rotate_slot;
    logic [6:0] i1_write_slot;
    logic [6:0] i2_write_slot;

    assign f1_rotate_slot = 7'(f1_time - 10'(F1_ROTATE - PHASE_LEAD));
    assign f1_write_slot = 7'(f1_time - 10'(F1_WRITE));
    assign f2_write_slot = 7'(f2_time - 10'(F2_WRITE));
    assign f2_keep_slot = 7'(f2_time - 10'(F2_ENGINE_OUT - 2));
    assign i1_rotate_slot = 7'(i1_time - 10'(I1_ROTATE - PHASE_LEAD));
    assign i1_write_slot = 7'(i1_time - 10'(I1_WRITE));
    assign i2_write_slot = 7'(i2_time - 10'(I2_WRITE));

    // Stream macro: F1 reads column groups, I2 writes tone words
    logic       f1_reading;
    logic       i2_writing;
    logic [7:0] f1_address;
    logic [7:0] i2_address;

    assign f1_reading = busy && in_window(f1_time, 0);
    assign i2_writing = busy && in_window(i2_time, I2_WRITE);
    assign f1_address = {f1_time[3:0], f1_time[6:4], chain};
    assign i2_address = {i2_write_slot[1:0], i2_write_slot[2], i2_write_slot[3], i2_write_slot[6:4], chain};

    always_ff @(posedge clk) begin
        if (rst) begin
            buf_ce <= 1'b0;
            buf_we <= 1'b0;
        end else begin
            buf_ce <= f1_reading || i2_writing;
            buf_we <= i2_writing;
        end
        buf_sel <= stream;
        buf_addr <= i2_writing ? i2_address : f1_address;
    end

    // Lane store reads: F2 and I1 take rows, I2 column groups
    logic f2_reading;
    logic i1_reading;
    logic i2_reading;

    assign f2_reading = busy && in_window(f2_time, 0);
    assign i1_reading = busy && in_window(i1_time, 0);
    assign i2_reading = busy && in_window(i2_time, 0);
    assign read_request = f2_reading || i1_reading || i2_reading;

    always_comb begin
        if (i2_reading) begin
            read_quad = {i2_time[3:0], i2_time[6:4]};
        end else if (i1_reading) begin
            read_quad = {i1_time[6:3], i1_time[1:0], i1_time[2]};
        end else begin
            read_quad = {f2_time[6:3], f2_time[1:0], f2_time[2]};
        end
    end

    // Lane store writes: rotated F1 and I1 results, windowed F2 taps
    logic f1_writing;
    logic f2_writing;
    logic i1_writing;

    assign f1_writing = busy && in_window(f1_time, F1_WRITE);
    assign f2_writing = busy && in_window(f2_time, F2_WRITE);
    assign i1_writing = busy && in_window(i1_time, I1_WRITE);
    assign write_request = f1_writing || f2_writing || i1_writing;

    always_comb begin
        if (f1_writing) begin
            write_quad = {f1_write_slot[1:0], f1_write_slot[2], f1_write_slot[3], f1_write_slot[6:4]};
        end else if (f2_writing) begin
            write_quad = {f2_write_slot[6:3], f2_write_slot[1:0], f2_write_slot[2]};
        end else begin
            write_quad = {i1_write_slot[6:3], i1_write_slot[1:0], i1_write_slot[2]};
        end
    end

    // Transposers and engine, registered from the timer of the next cycle
    logic [9:0] next_f1_time;
    logic [9:0] next_f2_time;
    logic [9:0] next_i1_time;
    logic [9:0] next_i2_time;

    assign next_f1_time = next_time;
    assign next_f2_time = next_time - 10'(F2_START);
    assign next_i1_time = next_time - 10'(I1_START);
    assign next_i2_time = next_time - 10'(I2_START);

    always_ff @(posedge clk) begin
        transpose_in_start <= next_busy && (next_f1_time == 10'(READ_LATENCY)
                                            || next_i2_time == 10'(READ_LATENCY));
        transpose_in_from_buffer <= next_f1_time < 10'(F2_START);
        engine_start <= next_busy && (next_f1_time == 10'(F1_ENGINE_IN) || next_f2_time == 10'(F2_ENGINE_IN)
                                      || next_i1_time == 10'(F2_ENGINE_IN)
                                      || next_i2_time == 10'(I2_ENGINE_IN));
        engine_from_transpose <= next_f1_time < 10'(F2_START) || next_i2_time < 10'(VECTOR - I2_START);
        sixteen_point <= next_f1_time < 10'(F2_START + F2_ENGINE_IN)
                      || (next_i2_time >= 10'(I2_ENGINE_IN) && next_i2_time < 10'(VECTOR - I2_START));
        sigma_negative <= !(next_f1_time < 10'(I1_START + F2_ENGINE_IN));
        if (next_f1_time < 10'(F2_START + F2_ENGINE_IN)) begin
            scale <= 2'd1;
        end else if (next_f1_time < 10'(I1_START + F2_ENGINE_IN)) begin
            scale <= 2'd2;
        end else begin
            scale <= 2'd0;
        end
        transpose_out_start <= next_busy && (next_f1_time == 10'(F1_ENGINE_OUT)
                                             || next_f2_time == 10'(F2_ENGINE_OUT)
                                             || next_i1_time == 10'(I1_ENGINE_OUT)
                                             || next_i2_time == 10'(I2_ENGINE_OUT));
        stage_from_rotators <= in_window(next_f1_time, F1_WRITE) || in_window(next_i1_time, I1_WRITE);
    end

    // Window of the F2 taps: row and 8-point output index of each cycle
    assign window_enable = busy && in_window(f2_time, F2_ENGINE_OUT - 2);
    assign window_row = f2_keep_slot[6:3];
    assign window_step = {f2_keep_slot[2], f2_keep_slot[0], f2_keep_slot[1]};

    // Rotator phases, one cycle before the phase table: 2 n1 k2 for F1 and
    // -2 n1 k2 for I1, with k2 = 4 m + lane
    logic       i1_rotating;
    logic [3:0] rotate_row;
    logic [2:0] rotate_group;
    logic [9:0] row_step;
    logic [9:0] group_base;

    assign i1_rotating = in_window(i1_time, I1_ROTATE - PHASE_LEAD);
    assign rotate_row = i1_rotating ? i1_rotate_slot[6:3]
                                    : {f1_rotate_slot[1:0], f1_rotate_slot[2], f1_rotate_slot[3]};
    assign rotate_group = i1_rotating ? {i1_rotate_slot[1:0], i1_rotate_slot[2]} : f1_rotate_slot[6:4];
    assign row_step = {5'd0, rotate_row, 1'b0};
    assign group_base = 10'(rotate_row * rotate_group) << 3;

    always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
            logic [9:0] angle;
            angle = group_base + 10'(t) * row_step;
            rotator_phase[t] <= i1_rotating ? 10'd0 - angle : angle;
        end
    end

    // Rotator clock, from the first phase into the tables to the last rotated
    // quad of F1 and I1, with a cycle to spare at each end
    localparam int ROTATOR_CLOCK_LEAD = PHASE_LEAD + 1;
    localparam int ROTATOR_CLOCK_SPAN = ROTATOR_CLOCK_LEAD + ROTATOR_LATENCY + 128 + 1;

    function automatic logic in_span(input logic [9:0] value, input int first, input int length);
        return value >= 10'(first) && value < 10'(first + length);
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            rotator_enable <= 1'b0;
        end else begin
            rotator_enable <= next_busy
                && (in_span(next_f1_time, F1_ROTATE - ROTATOR_CLOCK_LEAD, ROTATOR_CLOCK_SPAN)
                    || in_span(next_i1_time, I1_ROTATE - ROTATOR_CLOCK_LEAD, ROTATOR_CLOCK_SPAN));
        end
    end

endmodule
