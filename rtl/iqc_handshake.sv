// Receiving side of a four-phase request and acknowledge transfer.
// The request is synchronized into clk. At the accepting edge the caller loads
// what it needs from the held source data, the acknowledge is set two edges
// later, and it clears at the first edge after the request has dropped.
// The source flips a held tag bit for each new request, and the acknowledge
// returns on the line of the tag it answers.
// With KEEP_ACK = 0, a reset of this side clears the acknowledge, and a request
// that is still up is accepted again after it; the second acknowledge can
// reach the source after the source has moved on, and the tag keeps it from
// being taken as the answer to the next request.
// With KEEP_ACK = 1, a reset of this side keeps a set acknowledge for as long
// as the request stays up, and the request synchronizer runs through the reset,
// so a request that was answered is never answered again and the data the
// caller loaded at the finishing edge stay as they are until the request drops.
// A request that was not answered yet when the reset came is accepted again
// after it.
module iqc_handshake #(
  parameter bit KEEP_ACK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_async,
  input  logic       tag_async,
  output logic       accept,
  output logic       finish,
  output logic [1:0] ack
);

  logic req_sync;
  logic step;
  logic tag;

  iqc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (KEEP_ACK ? 1'b1 : rst_n),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  assign accept = (KEEP_ACK ? rst_n : 1'b1) & req_sync & !(|ack) & !step & !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      finish <= 1'b0;
      tag <= 1'b0;
      ack <= KEEP_ACK ? (ack & {2{req_sync}}) : '0;
    end else begin
      step <= accept;
      finish <= step;
      if (accept) begin
        tag <= tag_async;
      end
      ack[0] <= (finish & !tag) | (ack[0] & req_sync);
      ack[1] <= (finish & tag) | (ack[1] & req_sync);
    end
  end

endmodule
