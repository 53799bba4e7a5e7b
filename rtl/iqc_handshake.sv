// Receiving side of a four-phase request and acknowledge transfer.
// The request is synchronized into clk. At the accepting edge the caller loads
// what it needs from the held source data, the acknowledge is set two edges
// later, and it clears at the first edge after the request has dropped.
// The source flips a held tag bit for each new request, and the acknowledge
// returns on the line of the tag it answers. After a reset of this side a
// request that is still up is accepted again; its second acknowledge can reach
// the source after the source has moved on, and the tag keeps it from being
// taken as the answer to the next request.
module iqc_handshake (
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
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  assign accept = req_sync & !(|ack) & !step & !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      finish <= 1'b0;
      tag <= 1'b0;
      ack <= '0;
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
