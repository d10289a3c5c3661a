// Acknowledging side of a four-phase clock-domain crossing
module handshake_receiver #(
    parameter bit LOW_AFTER_RESET = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic req_async,
    input  logic accept,
    input  logic hold,
    output logic pending,
    output logic ack
);

    logic req_seen;
    logic armed;

    sync_2ff u_sync_req (
        .clk      (clk),
        .data_in  (req_async),
        .data_out (req_seen)
    );

    // A request that is already high when our reset ends was raised before
    // the reset and belongs to the sender's past, so with LOW_AFTER_RESET
    // we take a request only after seeing the line low once.
    if (LOW_AFTER_RESET) begin : g_fresh
        always_ff @(posedge clk) begin
            if (rst) begin
                armed <= 1'b0;
            end else if (!req_seen) begin
                armed <= 1'b1;
            end
        end
    end else begin : g_plain
        assign armed = 1'b1;
    end

    assign pending = req_seen && armed && !ack;

    always_ff @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end else if (!req_seen && !hold) begin
            ack <= 1'b0;
        end else if (accept && pending) begin
            ack <= 1'b1;
        end
    end

endmodule
