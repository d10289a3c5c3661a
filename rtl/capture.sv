// Capture of one sounding NDP into the corner-turn buffer
//
// Beats enter a two-entry input stage behind a registered ready. The head
// beat is checked against the expected symbol and tone, then taken, held or
// discarded. Taken tones lose their known LTF sign and are packed two to a
// word into the macro of their symbol. On symbols after the first, every
// pilot tone also reads symbol 0's word back from macro 0, and the two
// samples go to the phase unit as a pilot pair.
module capture (
    input  logic              clk,
    input  logic              rst,

    input  logic              arm,
    input  logic [2:0]        ltf_count,
    input  logic [511:0]      ltf_sign,

    input  logic [63:0]       s_axis_tdata,
    input  logic [1:0]        s_axis_tuser,
    input  logic              s_axis_tlast,
    input  logic              s_axis_tvalid,
    output logic              s_axis_tready,

    output logic [3:0]        buf_ce,
    output logic [3:0]        buf_we,
    output logic [3:0][7:0]   buf_addr,
    output logic [3:0][127:0] buf_wdata,
    input  logic [3:0][127:0] buf_rdata,

    output logic              pilot_valid,
    output logic [1:0]        pilot_sym,
    output logic [1:0][31:0]  pilot_y0,
    output logic [1:0][31:0]  pilot_yn,

    output logic              sym_end,
    output logic [1:0]        sym_end_index,
    output logic              cap_done,
    output logic              fmt_error,
    output logic              last_tone,
    input  logic              discard_clear,
    output logic [15:0]       discards
);

    function automatic logic is_pilot(input logic [8:0] k);
        case (k)
            9'd12, 9'd46, 9'd79, 9'd113, 9'd133, 9'd167, 9'd200, 9'd234,
            9'd278, 9'd312, 9'd345, 9'd379, 9'd399, 9'd433, 9'd466, 9'd500:
                is_pilot = 1'b1;
            default:
                is_pilot = 1'b0;
        endcase
    endfunction

    // Negation flips every bit above the lowest set bit, and -32768 saturates
    function automatic logic [15:0] neg16(input logic [15:0] x);
        logic [15:0] below;
        below[0] = 1'b0;
        for (int i = 1; i < 16; i++)
            below[i] = below[i-1] | x[i-1];
        neg16 = (x[15] && !below[15]) ? 16'h7fff : x ^ below;
    endfunction

    // Input stage
    logic [66:0] slot0;
    logic [66:0] slot1;
    logic [1:0]  fill;
    logic        write_slot;
    logic        read_slot;
    logic        push;
    logic        pop;
    logic [1:0]  fill_next;

    logic [66:0] head;
    logic        head_valid;
    logic [63:0] head_data;
    logic [1:0]  head_user;
    logic        head_last;

    assign push = s_axis_tvalid && s_axis_tready;

    // While ready is high the slot under write_slot is free, so it loads the
    // port on every such cycle and the valid bit stays off the wide enable.
    always_ff @(posedge clk) begin
        if (s_axis_tready && !write_slot)
            slot0 <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
        if (s_axis_tready && write_slot)
            slot1 <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end

    assign head = read_slot ? slot1 : slot0;
    assign head_valid = fill != 2'd0;
    assign head_data = head[63:0];
    assign head_user = head[65:64];
    assign head_last = head[66];

    // Beat decision
    logic       armed;
    logic       taking;
    logic [1:0] symbol;
    logic [8:0] tone;
    logic       after_last;
    logic [1:0] last_symbol;

    logic starts_ndp;
    logic in_ndp;
    logic match;
    logic take;
    logic mismatch;
    logic hold;
    logic discard;
    logic final_tone;
    logic finish;
    logic armed_next;

    always_comb begin
        case (ltf_count)
            3'd4:    last_symbol = 2'd3;
            3'd2:    last_symbol = 2'd1;
            default: last_symbol = 2'd0;
        endcase
    end

    assign starts_ndp = head_user == 2'd0 && after_last;
    assign in_ndp = armed && head_valid && (taking || starts_ndp);
    assign match = head_user == symbol && head_last == (&tone);
    assign take = in_ndp && match;
    assign mismatch = in_ndp && !match;

    // A beat that breaks the NDP but starts the next one waits for the next
    // arm. The first beat of a capture is discarded instead, because holding
    // it would fail every later capture in the same way.
    assign hold = mismatch && taking && starts_ndp;

    assign discard = (head_valid && !starts_ndp && !(armed && taking)) || (mismatch && !hold);
    assign pop = take || discard;
    assign final_tone = take && symbol == last_symbol && (&tone);
    assign finish = final_tone || mismatch;
    assign armed_next = arm || (armed && !finish);
    assign fill_next = fill + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            s_axis_tready <= 1'b0;
            after_last <= 1'b1;
            armed <= 1'b0;
            taking <= 1'b0;
            symbol <= 2'd0;
            tone <= 9'd0;
        end else begin
            fill <= fill_next;
            if (push)
                write_slot <= !write_slot;
            if (pop) begin
                read_slot <= !read_slot;
                after_last <= head_last;
            end

            // While not armed the stage takes one beat at a time, so a beat
            // that starts an NDP stops the input at once.
            s_axis_tready <= armed_next ? (fill_next <= 2'd1) : (fill_next == 2'd0);

            armed <= armed_next;
            if (arm) begin
                taking <= 1'b0;
                symbol <= 2'd0;
                tone <= 9'd0;
            end else if (finish) begin
                taking <= 1'b0;
            end else if (take) begin
                taking <= 1'b1;
                tone <= tone + 9'd1;
                if (&tone)
                    symbol <= symbol + 2'd1;
            end
        end
    end

    // Discard counter, saturating
    always_ff @(posedge clk) begin
        if (rst)
            discards <= 16'd0;
        else if (discard_clear)
            discards <= {15'd0, discard};
        else if (discard && discards != 16'hffff)
            discards <= discards + 16'd1;
    end

    // Stage 1: taken tone, sign bit and pilot read
    logic        t1_valid;
    logic [63:0] t1_data;
    logic        t1_odd;
    logic [7:0]  t1_word;
    logic [1:0]  t1_symbol;
    logic        t1_negate;
    logic        t1_pilot;
    logic        t1_symbol_end;
    logic        t1_error;
    logic        t1_final;
    logic        pilot_read;

    assign pilot_read = take && symbol != 2'd0 && is_pilot(tone);

    always_ff @(posedge clk) begin
        if (rst) begin
            t1_valid <= 1'b0;
            t1_pilot <= 1'b0;
            t1_symbol_end <= 1'b0;
            t1_error <= 1'b0;
            t1_final <= 1'b0;
            last_tone <= 1'b0;
        end else begin
            t1_valid <= take;
            t1_pilot <= pilot_read;
            t1_symbol_end <= take && (&tone);
            t1_error <= mismatch;
            t1_final <= final_tone;
            last_tone <= final_tone;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            t1_data <= head_data;
            t1_odd <= tone[0];
            t1_word <= tone[8:1];
            t1_symbol <= symbol;
            t1_negate <= ltf_sign[tone];
        end
    end

    // Sign removal
    logic [63:0] clean;

    assign clean = t1_negate
                 ? {neg16(t1_data[63:48]), neg16(t1_data[47:32]),
                    neg16(t1_data[31:16]), neg16(t1_data[15:0])}
                 : t1_data;

    // Stage 2: macro port registers
    logic [3:0]   write_enable;
    logic         write_word;
    logic [7:0]   address0;
    logic [7:0]   write_address;
    logic [127:0] write_data;

    assign write_word = t1_valid && t1_odd;

    always_comb begin
        for (int n = 0; n < 4; n++)
            write_enable[n] = write_word && t1_symbol == 2'(n);
    end

    // Symbol 0 is written long before the first pilot of symbol 1 is taken,
    // so the write and the pilot read of macro 0 never meet.
    always_ff @(posedge clk) begin
        if (rst) begin
            buf_ce <= 4'd0;
            buf_we <= 4'd0;
        end else begin
            buf_ce <= write_enable | {3'd0, pilot_read};
            buf_we <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable[0])
            address0 <= t1_word;
        else if (pilot_read)
            address0 <= tone[8:1];
        if (write_word)
            write_address <= t1_word;
        if (t1_valid && !t1_odd)
            write_data[63:0] <= clean;
        if (write_word)
            write_data[127:64] <= clean;
    end

    assign buf_addr[0] = address0;
    assign buf_addr[1] = write_address;
    assign buf_addr[2] = write_address;
    assign buf_addr[3] = write_address;

    always_comb begin
        for (int n = 0; n < 4; n++)
            buf_wdata[n] = write_data;
    end

    // Stage 2 and 3 flags, and macro 0 read data
    logic         t2_pilot;
    logic         t2_odd;
    logic [1:0]   t2_symbol;
    logic         t2_symbol_end;
    logic         t2_final;
    logic         t2_error;
    logic         t3_odd;
    logic [1:0]   t3_symbol;
    logic [127:0] read_data0;

    always_ff @(posedge clk) begin
        read_data0 <= buf_rdata[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            t2_pilot <= 1'b0;
            t2_symbol_end <= 1'b0;
            t2_final <= 1'b0;
            t2_error <= 1'b0;
            pilot_valid <= 1'b0;
            sym_end <= 1'b0;
            cap_done <= 1'b0;
            fmt_error <= 1'b0;
        end else begin
            t2_pilot <= t1_pilot;
            t2_symbol_end <= t1_symbol_end;
            t2_final <= t1_final;
            t2_error <= t1_error;
            pilot_valid <= t2_pilot;
            sym_end <= t2_symbol_end;
            cap_done <= t2_final || t2_error;
            fmt_error <= t2_error;
        end
    end

    always_ff @(posedge clk) begin
        t2_odd <= t1_odd;
        t2_symbol <= t1_symbol;
        t3_symbol <= t2_symbol;
    end

    // The half select has a reset and moves only with a pilot, so that the
    // pilot pair outputs are never unknown.
    always_ff @(posedge clk) begin
        if (rst)
            t3_odd <= 1'b0;
        else if (t2_pilot)
            t3_odd <= t2_odd;
    end

    // Pilot pair
    // The written word still holds the pilot's half in this cycle, because
    // the next tone of the same parity reaches it one edge later at the
    // earliest.
    assign pilot_y0 = t3_odd ? read_data0[127:64] : read_data0[63:0];
    assign pilot_yn = t3_odd ? write_data[127:64] : write_data[63:0];
    assign pilot_sym = t3_symbol;
    assign sym_end_index = t3_symbol;

endmodule
