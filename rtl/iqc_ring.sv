// Ring register from tile 7's neighbour output back to tile 0
module iqc_ring
  import iqc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic [NBR_W-1:0] nbr_last,
  output logic [NBR_W-1:0] nbr_first
);

  logic [2:0]       valid_delay;
  logic             filled;
  logic [NBR_W-1:0] ring;

  // Own copy of the sample valid, tile cycles 0 to 2. The register loads at
  // tile cycle 3 from the derotated samples that tile 7 drives at cycle 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      filled <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], sample_valid};
      filled <= filled | valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[2]) begin
      ring <= nbr_last;
    end
  end

  // zero until the first vector after reset has loaded it
  assign nbr_first = filled ? ring : '0;

endmodule
