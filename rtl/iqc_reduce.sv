// Gradient and phase-error reduction over the eight lanes.
// Lanes are first added in the pairs that face each other across the strip
// (0+7, 1+6, 2+5, 3+4), beside each pair, and the four pair sums are added at
// the strip centre one edge later. The valid and adapt bits are ANDed alike.
module iqc_reduce
  import iqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    grd_valid,
  input  logic [LANES-1:0]                    grd_adapt,
  input  logic [LANES-1:0][GRD_W-1:0]         grd_terms,
  input  logic [LANES-1:0][PERR_W-1:0]        grd_perr,

  output logic                                valid,
  output logic                                adapt,
  output logic [4*TAPS*(TERM_W+3)-1:0]        terms,
  output logic [PERR_W+2:0]                   perr
);

  localparam int PAIRS = LANES / 2;
  localparam int TERMS = 4 * TAPS;
  localparam int PAIR_TERM_W = TERM_W + 1;
  localparam int SUM_TERM_W = TERM_W + 3;

  logic [PAIRS-1:0]                          pair_valid;
  logic [PAIRS-1:0]                          pair_adapt;
  logic [PAIRS-1:0][TERMS*PAIR_TERM_W-1:0]   pair_terms;
  logic [PAIRS-1:0][PERR_W:0]                pair_perr;

  // pair sums
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    localparam int WEST = pair;
    localparam int EAST = LANES - 1 - pair;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_adapt[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= grd_valid[WEST] & grd_valid[EAST];
        pair_adapt[pair] <= grd_adapt[WEST] & grd_adapt[EAST];
      end
    end

    for (genvar term = 0; term < TERMS; term++) begin : gen_term
      always_ff @(posedge clk) begin
        pair_terms[pair][term*PAIR_TERM_W +: PAIR_TERM_W] <=
          PAIR_TERM_W'($signed(grd_terms[WEST][term*TERM_W +: TERM_W])) +
          PAIR_TERM_W'($signed(grd_terms[EAST][term*TERM_W +: TERM_W]));
      end
    end

    always_ff @(posedge clk) begin
      pair_perr[pair] <= (PERR_W+1)'($signed(grd_perr[WEST])) + (PERR_W+1)'($signed(grd_perr[EAST]));
    end
  end

  // final sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      adapt <= 1'b0;
    end else begin
      valid <= &pair_valid;
      adapt <= &pair_adapt;
    end
  end

  for (genvar term = 0; term < TERMS; term++) begin : gen_sum
    logic [PAIRS-1:0][SUM_TERM_W-1:0] part;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_part
      assign part[pair] = SUM_TERM_W'($signed(pair_terms[pair][term*PAIR_TERM_W +: PAIR_TERM_W]));
    end

    always_ff @(posedge clk) begin
      terms[term*SUM_TERM_W +: SUM_TERM_W] <= (part[0] + part[1]) + (part[2] + part[3]);
    end
  end

  always_ff @(posedge clk) begin
    perr <= ((PERR_W+3)'($signed(pair_perr[0])) + (PERR_W+3)'($signed(pair_perr[1]))) +
            ((PERR_W+3)'($signed(pair_perr[2])) + (PERR_W+3)'($signed(pair_perr[3])));
  end

endmodule
