// TX baseband bus, east edge to west edge in two register stages
module iqc_tx_pipe (
  input  logic         clk,
  input  logic [128:0] tx_in,
  output logic [128:0] tx_out
);

  logic [128:0] east;
  logic [128:0] west;

  always_ff @(posedge clk) begin
    east <= tx_in;
    west <= east;
  end

  assign tx_out = west;

endmodule
