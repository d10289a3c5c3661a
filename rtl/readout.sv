// Readout of the stream macros as one 2 x 4 tone matrix a beat
//
// For each group of four tones we read the chain 0 word and then the chain 1
// word at the same address of all four macros, and spread the eight words
// over the four beat slots of one of two banks. The slots drain one beat a
// cycle into the output register. The macros cannot hold their read data, so
// a group is read only when a bank is reserved for it: with two banks the
// reads run ahead of the output by one group, and a stall of n cycles costs n
// cycles.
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

    logic [1:0]   groups_open;
    logic         group_sent;
    logic         issue;

    always_ff @(posedge clk) begin
        read_data <= buf_rdata;
    end

    // Each group read holds a bank until its last beat enters the output
    // register, so a group's chain 0 read waits while both banks are held.
    // The count is registered, which keeps m_axis_tready off the read
    // requests; a bank freed by beat 3 is read again in the next cycle, and
    // its group's chain 1 word still arrives in time for beat 0. Chain 1
    // always follows chain 0.
    assign issue = running && !next_address[8] && (next_address[0] || groups_open != 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            buf_ce <= 4'd0;
        end else begin
            r1_valid <= issue;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            buf_ce <= issue ? used : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue)
            r1_address <= next_address[7:0];
        r2_address <= r1_address;
        r3_address <= r2_address;
    end

    always_ff @(posedge clk) begin
        if (rst || start)
            groups_open <= 2'd0;
        else
            groups_open <= groups_open + {1'b0, issue && !next_address[0]} - {1'b0, group_sent};
    end

    assign buf_we = 4'd0;
    assign buf_wdata = '0;

    always_comb begin
        for (int s = 0; s < 4; s++)
            buf_addr[s] = r1_address;
    end

    // Full-scale detection
    // Every word that reaches read_data is sent, so checking it here covers
    // exactly the beats of the NDP. Each stream's check is registered next to
    // its read data, because the words of the four streams lie far apart.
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
    logic              arrive0;
    logic              arrive1;
    logic              arrive_bank;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            for (int s = 0; s < 4; s++)
                arrival[t][32*s +: 32] = used[s] ? read_data[s][32*t +: 32] : 32'd0;
        end
    end

    // Group j goes to bank j mod 2, which address bit 1 gives.
    assign arrive0 = r3_valid && !r3_address[0];
    assign arrive1 = r3_valid && r3_address[0];
    assign arrive_bank = r3_address[1];

    // Beat slots
    // The head bank holds the oldest group not yet sent. A bank is full once
    // its chain 1 word is in, and pick selects the next beat of the head bank
    // from the slots: one-hot, and all zero while the head bank is not full.
    // Beat 0 of a group goes straight from its arriving chain 1 word when the
    // output is free, so a group takes four cycles.
    logic [1:0][3:0][255:0] slot;
    logic [1:0]             bank_full;
    logic [1:0]             bank_last;
    logic                   head;
    logic [1:0][3:0]        pick;
    logic                   from_slots;
    logic                   head_arrive1;
    logic                   output_load;

    assign from_slots = |pick;
    assign head_arrive1 = arrive1 && arrive_bank == head;
    assign output_load = (!m_axis_tvalid || m_axis_tready) && (from_slots || head_arrive1);
    assign group_sent = output_load && (pick[0][3] || pick[1][3]);

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int t = 0; t < 4; t++) begin
                if (arrive0 && arrive_bank == 1'(b))
                    slot[b][t][127:0] <= arrival[t];
                if (arrive1 && arrive_bank == 1'(b))
                    slot[b][t][255:128] <= arrival[t];
            end
            if (arrive0 && arrive_bank == 1'(b))
                bank_last[b] <= r3_address[7:1] == 7'd127;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            bank_full <= 2'b00;
            head <= 1'b0;
            pick <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (arrive1 && arrive_bank == 1'(b))
                    bank_full[b] <= 1'b1;
                else if (group_sent && pick[b][3])
                    bank_full[b] <= 1'b0;
            end

            if (group_sent)
                head <= !head;

            if (output_load && from_slots) begin
                if (group_sent) begin
                    // The other bank's group follows at its beat 0 if it is in.
                    pick <= '0;
                    if (bank_full[!head] || (arrive1 && arrive_bank != head))
                        pick[!head] <= 4'b0001;
                end else begin
                    pick[0] <= pick[0] << 1;
                    pick[1] <= pick[1] << 1;
                end
            end else if (output_load) begin
                pick[head] <= 4'b0010;
            end else if (head_arrive1) begin
                pick[head] <= 4'b0001;
            end
        end
    end

    // Read address and end of the NDP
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
            else if (issue)
                next_address <= next_address + 9'd1;

            done <= last_transfer;
        end
    end

    // Output register
    logic [255:0] next_beat;
    logic [127:0] head_chain0;

    assign head_chain0 = head ? slot[1][0][127:0] : slot[0][0][127:0];

    always_comb begin
        next_beat = from_slots ? '0 : {arrival[0], head_chain0};
        for (int b = 0; b < 2; b++) begin
            for (int t = 0; t < 4; t++) begin
                if (pick[b][t])
                    next_beat = next_beat | slot[b][t];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (output_load) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tlast <= (pick[0][3] && bank_last[0]) || (pick[1][3] && bank_last[1]);
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load)
            m_axis_tdata <= next_beat;
    end

endmodule
