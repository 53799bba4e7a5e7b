// Two-stage reset synchronizer
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;

  // The kit's scan flip-flop has no asynchronous reset, so assertion is
  // synchronized as well and the reset pin must stay low for two clock periods.
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    rst_n_sync <= meta;
  end

endmodule
