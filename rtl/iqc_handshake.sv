// Receiving side of a four-phase request and acknowledge transfer.
// The request is synchronized into clk. At the accepting edge the caller loads
// what it needs from the held source data, the acknowledge is set two edges
// later, and it clears at the first edge after the request has dropped.
module iqc_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  output logic accept,
  output logic finish,
  output logic ack
);

  logic req_sync;
  logic step;

  iqc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  assign accept = req_sync & !ack & !step & !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      finish <= 1'b0;
      ack <= 1'b0;
    end else begin
      step <= accept;
      finish <= step;
      ack <= finish | (ack & req_sync);
    end
  end

endmodule
