// APB register file and the APB side of the start and done crossings.
// An access is decided in its setup cycle: the read data, pslverr and pready
// are registered on that edge and a write takes effect on it, so the access
// phase completes in its first cycle. The start request and done acknowledge
// run as four-phase handshakes against the core, and a core reset seen while
// an NDP is in flight ends it with the core-reset error.
module apb_regs #(
    parameter int LANES = 2
) (
    input  logic              pclk,
    input  logic              rst,

    // APB slave
    input  logic              psel,
    input  logic              penable,
    input  logic              pwrite,
    input  logic [7:0]        paddr,
    input  logic [31:0]       pwdata,
    output logic [31:0]       prdata,
    output logic              pready,
    output logic              pslverr,
    output logic              irq,

    // start crossing
    output logic              start_req,
    input  logic              start_ack,

    // done crossing, held data
    input  logic              done_req,
    output logic              done_ack,
    input  logic [1:0]        done_error,
    input  logic [15:0]       done_discards,
    input  logic [23:0]       done_ndp_cycles,
    input  logic [15:0]       done_lane_cycles,
    input  logic              done_full_scale,

    // core levels, synchronized
    input  logic              core_busy_sync,
    input  logic              core_reset_sync,

    // configuration
    output logic [2:0]        ltf_count,
    output logic [3:0][9:0]   csd,
    output logic [8:0]        window_start,
    output logic [9:0]        window_length,
    output logic [511:0]      ltf_sign
);

    localparam logic [31:0] ID_VALUE = 32'h4348_0100 | LANES;

    localparam logic [5:0] INDEX_CTRL        = 6'd0;
    localparam logic [5:0] INDEX_STATUS      = 6'd1;
    localparam logic [5:0] INDEX_IRQ         = 6'd2;
    localparam logic [5:0] INDEX_LTF_COUNT   = 6'd3;
    localparam logic [5:0] INDEX_WINDOW      = 6'd8;
    localparam logic [5:0] INDEX_NDP_CYCLES  = 6'd9;
    localparam logic [5:0] INDEX_LANE_CYCLES = 6'd10;
    localparam logic [5:0] INDEX_ID          = 6'd11;

    localparam logic [1:0] ERROR_CORE_RESET = 2'd2;

    logic [2:0]        hold_count;
    logic              commit;
    logic [5:0]        index;
    logic              aligned;
    logic              is_csd;
    logic              is_sign;
    logic              mapped;
    logic              read_only;
    logic              config_target;
    logic              start_write;
    logic              count_legal;
    logic              length_legal;
    logic              busy;
    logic              refused;
    logic              write_ok;
    logic              start_accept;
    logic              start_ack_seen;
    logic              done_pending;
    logic              record_done;
    logic              reset_outcome;
    logic              busy_flag;
    logic              done_flag;
    logic [1:0]        error_code;
    logic [15:0]       discards;
    logic [23:0]       ndp_cycles;
    logic [15:0]       lane_cycles;
    logic              full_scale;
    logic              irq_pending;
    logic              irq_enable;
    logic [15:0][31:0] sign_words;
    logic [31:0]       read_value;

    // Access hold after reset
    // The synchronizers have no reset, so we take no access for four cycles
    // after our reset ends, until the core levels seen through them are
    // valid. An access already waiting then completes with one wait state.
    always_ff @(posedge pclk) begin
        if (rst) begin
            hold_count <= 3'd4;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end
    end

    assign commit = (hold_count == 3'd0) && psel && (!penable || !pready);

    // Address decode
    assign index         = paddr[7:2];
    assign aligned       = (paddr[1:0] == 2'b00);
    assign is_csd        = (index[5:2] == 4'd1);
    assign is_sign       = (index[5:4] == 2'd1);
    assign mapped        = aligned && (index <= INDEX_ID || is_sign);
    assign read_only     = (index == INDEX_STATUS) || (index == INDEX_NDP_CYCLES)
                        || (index == INDEX_LANE_CYCLES) || (index == INDEX_ID);
    assign config_target = (index == INDEX_LTF_COUNT) || is_csd || (index == INDEX_WINDOW) || is_sign;
    assign start_write   = (index == INDEX_CTRL) && pwdata[0];

    // Write refusals
    // A core in reset is not busy; its busy level may reach us a cycle after
    // the reset does. The core stays busy until it sees our done acknowledge,
    // which we hold until its busy level has fallen, so the acknowledge masks
    // the level from the moment the done is recorded.
    assign busy         = busy_flag || (core_busy_sync && !core_reset_sync && !done_ack);
    assign count_legal  = (ltf_count == 3'd1) || (ltf_count == 3'd2) || (ltf_count == 3'd4);
    assign length_legal = (pwdata[25:16] != 10'd0) && (pwdata[25:16] <= 10'd512);

    always_comb begin
        refused = !mapped || read_only;
        if (start_write && (!count_legal || busy || core_reset_sync)) begin
            refused = 1'b1;
        end
        if (config_target && busy) begin
            refused = 1'b1;
        end
        if ((index == INDEX_WINDOW) && !length_legal) begin
            refused = 1'b1;
        end
    end

    assign write_ok     = commit && pwrite && !refused;
    assign start_accept = write_ok && start_write;

    // Read mux
    always_comb begin
        read_value = 32'd0;
        if (is_sign) begin
            read_value = sign_words[index[3:0]];
        end else begin
            case (index)
                INDEX_STATUS:      read_value = {discards, 11'd0, full_scale, error_code, done_flag, busy};
                INDEX_IRQ:         read_value = {30'd0, irq_enable, irq_pending};
                INDEX_LTF_COUNT:   read_value = {29'd0, ltf_count};
                4, 5, 6, 7:        read_value = {22'd0, csd[index[1:0]]};
                INDEX_WINDOW:      read_value = {6'd0, window_length, 7'd0, window_start};
                INDEX_NDP_CYCLES:  read_value = {8'd0, ndp_cycles};
                INDEX_LANE_CYCLES: read_value = {16'd0, lane_cycles};
                INDEX_ID:          read_value = ID_VALUE;
                default:           read_value = 32'd0;
            endcase
        end
    end

    // Response registers
    always_ff @(posedge pclk) begin
        if (rst) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else begin
            pready  <= commit;
            pslverr <= commit && (pwrite ? refused : !mapped);
            prdata  <= (commit && !pwrite && mapped) ? read_value : 32'd0;
        end
    end

    // Configuration registers
    always_ff @(posedge pclk) begin
        if (rst) begin
            ltf_count     <= 3'd1;
            csd           <= '0;
            window_start  <= 9'd0;
            window_length <= 10'd512;
            sign_words    <= '0;
        end else if (write_ok) begin
            if (index == INDEX_LTF_COUNT) begin
                ltf_count <= pwdata[2:0];
            end
            if (is_csd) begin
                csd[index[1:0]] <= pwdata[9:0];
            end
            if (index == INDEX_WINDOW) begin
                window_start  <= pwdata[8:0];
                window_length <= pwdata[25:16];
            end
            if (is_sign) begin
                sign_words[index[3:0]] <= pwdata;
            end
        end
    end

    assign ltf_sign = sign_words;

    // Start crossing
    handshake_sender u_start (
        .clk       (pclk),
        .rst       (rst),
        .send      (start_accept),
        .cancel    (reset_outcome),
        .ack_async (start_ack),
        .req       (start_req),
        .ack_seen  (start_ack_seen)
    );

    // Done crossing
    // A quick format error can raise the done request before the start
    // handshake has ended, and its synchronizer may even pass it ahead of the
    // acknowledge. We record the done only once our request is down and the
    // acknowledge is seen low, so the next START finds the handshake idle.
    handshake_receiver #(
        .LOW_AFTER_RESET (1'b0)
    ) u_done (
        .clk       (pclk),
        .rst       (rst),
        .req_async (done_req),
        .accept    (record_done),
        .hold      (core_busy_sync),
        .pending   (done_pending),
        .ack       (done_ack)
    );

    assign record_done   = done_pending && !start_req && !start_ack_seen;
    assign reset_outcome = core_reset_sync && busy_flag;

    // NDP status
    always_ff @(posedge pclk) begin
        if (rst) begin
            busy_flag   <= 1'b0;
            done_flag   <= 1'b0;
            error_code  <= 2'd0;
            discards    <= 16'd0;
            ndp_cycles  <= 24'd0;
            lane_cycles <= 16'd0;
            full_scale  <= 1'b0;
        end else begin
            if (record_done) begin
                busy_flag   <= 1'b0;
                done_flag   <= 1'b1;
                error_code  <= done_error;
                discards    <= done_discards;
                ndp_cycles  <= done_ndp_cycles;
                lane_cycles <= done_lane_cycles;
                full_scale  <= done_full_scale;
            end
            if (reset_outcome) begin
                busy_flag  <= 1'b0;
                done_flag  <= 1'b1;
                error_code <= ERROR_CORE_RESET;
            end
            if (start_accept) begin
                busy_flag  <= 1'b1;
                done_flag  <= 1'b0;
                error_code <= 2'd0;
            end
        end
    end

    // Interrupt
    // A done recorded in the cycle of a clearing write keeps PENDING set.
    always_ff @(posedge pclk) begin
        if (rst) begin
            irq_pending <= 1'b0;
            irq_enable  <= 1'b0;
            irq         <= 1'b0;
        end else begin
            if (write_ok && (index == INDEX_IRQ)) begin
                irq_enable <= pwdata[1];
                if (pwdata[0]) begin
                    irq_pending <= 1'b0;
                end
            end
            if (record_done || reset_outcome) begin
                irq_pending <= 1'b1;
            end
            irq <= irq_pending && irq_enable;
        end
    end

endmodule
