// Requesting side of a four-phase clock-domain crossing
module handshake_sender (
    input  logic clk,
    input  logic rst,
    input  logic send,
    input  logic cancel,
    input  logic ack_async,
    output logic req,
    output logic ack_seen
);

    sync_2ff u_sync_ack (
        .clk      (clk),
        .data_in  (ack_async),
        .data_out (ack_seen)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            req <= 1'b0;
        end else if (cancel || ack_seen) begin
            req <= 1'b0;
        end else if (send) begin
            req <= 1'b1;
        end
    end

endmodule
