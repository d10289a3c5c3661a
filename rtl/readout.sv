// Readout of the stream macros as one 2 x 4 tone matrix a beat
//
// For each group of four tones we read the chain 0 word and then the chain 1
// word at the same address of all four macros, and spread the eight words
// over four beat slots. The slots drain one beat a cycle into the output
// register. The macros cannot hold their read data, so a chain 0 word that
// arrives while the slots are still busy is dropped and read again.
module readout (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic [2:0]        ltf_count,

    output logic [3:0]        buf_ce,
    output logic [3:0]        buf_we,
    output logic [3:0][7:0]   buf_addr,
    output logic [3:0][127:0] buf_wdata,
    input  logic [3:0][127:0] buf_rdata,

    output logic [255:0]      m_axis_tdata,
    output logic              m_axis_tlast,
    output logic              m_axis_tvalid,
    input  logic              m_axis_tready,

    output logic              done,
    output logic              full_scale
);

    logic [3:0] used;

    always_comb begin
        case (ltf_count)
            3'd4:    used = 4'b1111;
            3'd2:    used = 4'b0011;
            default: used = 4'b0001;
        endcase
    end

    // Read pipeline
    // Stage 1 is the cycle the macros see the read, stage 2 the cycle their
    // outputs hold the word and stage 3 the cycle read_data holds it.
    logic         running;
    logic [8:0]   next_address;
    logic         r1_valid;
    logic [7:0]   r1_address;
    logic         r2_valid;
    logic [7:0]   r2_address;
    logic         r3_valid;
    logic [7:0]   r3_address;
    logic [3:0][127:0] read_data;

    logic         chain0_in_flight;
    logic         output_stalled;
    logic         issue;
    logic         arrive0;
    logic         arrive1;
    logic         accept0;
    logic         drop;

    always_ff @(posedge clk) begin
        read_data <= buf_rdata;
    end

    // A new group is read only when the slots will be free on its arrival
    // with the output ready throughout. Chain 1 always follows chain 0.
    assign chain0_in_flight = (r1_valid && !r1_address[0])
                           || (r2_valid && !r2_address[0])
                           || (r3_valid && !r3_address[0]);
    assign output_stalled = m_axis_tvalid && !m_axis_tready;
    assign issue = running && !next_address[8] && !drop
                && (next_address[0] || (!chain0_in_flight && !output_stalled));

    always_ff @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            buf_ce <= 4'd0;
        end else begin
            r1_valid <= issue;
            r2_valid <= r1_valid && !drop;
            r3_valid <= r2_valid && !drop;
            buf_ce <= issue ? used : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue)
            r1_address <= next_address[7:0];
        r2_address <= r1_address;
        r3_address <= r2_address;
    end

    assign buf_we = 4'd0;
    assign buf_wdata = '0;

    always_comb begin
        for (int s = 0; s < 4; s++)
            buf_addr[s] = r1_address;
    end

    // Full-scale detection
    // Every word that reaches read_data is sent, or dropped and read again
    // unchanged, so checking it here covers exactly the beats of the NDP. Each
    // stream's check is registered next to its read data, because the words of
    // the four streams lie far apart.
    logic [3:0][7:0] extreme;
    logic [3:0]      stream_extreme;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int v = 0; v < 8; v++)
                extreme[s][v] = (read_data[s][16*v +: 16] == 16'h8000)
                             || (read_data[s][16*v +: 16] == 16'h7FFF);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_extreme <= 4'd0;
        end else begin
            for (int s = 0; s < 4; s++)
                stream_extreme[s] <= r3_valid && used[s] && (|extreme[s]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start)
            full_scale <= 1'b0;
        else if (|stream_extreme)
            full_scale <= 1'b1;
    end

    // Arriving words as beat halves
    logic [3:0][127:0] arrival;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            for (int s = 0; s < 4; s++)
                arrival[t][32*s +: 32] = used[s] ? read_data[s][32*t +: 32] : 32'd0;
        end
    end

    // Beat slots
    logic [3:0][255:0] slot;
    logic              group_half;
    logic              group_full;
    logic              group_last;
    logic [3:0]        beat_select;
    logic              output_load;

    assign arrive0 = r3_valid && !r3_address[0];
    assign arrive1 = r3_valid && r3_address[0];
    assign output_load = (!m_axis_tvalid || m_axis_tready) && (group_full || arrive1);
    assign accept0 = arrive0 && !group_half
                  && (!group_full || (beat_select[3] && output_load));
    assign drop = arrive0 && !accept0;

    always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
            if (accept0)
                slot[t][127:0] <= arrival[t];
            if (arrive1)
                slot[t][255:128] <= arrival[t];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            group_half <= 1'b0;
            group_full <= 1'b0;
            beat_select <= 4'd0;
        end else begin
            if (accept0)
                group_half <= 1'b1;
            else if (arrive1)
                group_half <= 1'b0;

            if (arrive1) begin
                group_full <= 1'b1;
                beat_select <= output_load ? 4'b0010 : 4'b0001;
            end else if (group_full && output_load) begin
                beat_select <= beat_select << 1;
                if (beat_select[3])
                    group_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept0)
            group_last <= r3_address[7:1] == 7'd127;
    end

    // Read address and end of the NDP
    // A drop rewinds the address to the dropped word and flushes the words
    // behind it.
    logic last_transfer;

    assign last_transfer = m_axis_tvalid && m_axis_tready && m_axis_tlast;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            next_address <= 9'd0;
            done <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (last_transfer)
                running <= 1'b0;

            if (start)
                next_address <= 9'd0;
            else if (drop)
                next_address <= {1'b0, r3_address};
            else if (issue)
                next_address <= next_address + 9'd1;

            done <= last_transfer;
        end
    end

    // Output register
    // Beat 0 of a group goes straight from the arriving chain 1 word when the
    // output is free, so a group takes four cycles. The slot select is
    // one-hot and all zero outside a full group.
    logic [255:0] next_beat;

    always_comb begin
        next_beat = group_full ? '0 : {arrival[0], slot[0][127:0]};
        for (int t = 0; t < 4; t++) begin
            if (beat_select[t])
                next_beat = next_beat | slot[t];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (output_load) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tlast <= group_last && beat_select[3];
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load)
            m_axis_tdata <= next_beat;
    end

endmodule
