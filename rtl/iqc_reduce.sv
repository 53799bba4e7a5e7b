// Gradient and phase-error reduction over the eight lanes.
// Lanes are first added in the pairs that face each other across the strip
// (0+7, 1+6, 2+5, 3+4), beside each pair. The two western and the two eastern
// pair sums are added one edge later, and the two half sums at the strip
// centre one edge after that, so no stage carries an adder across more than
// a quarter of the strip. The valid and adapt bits are ANDed alike.
// The final stage also applies the step shift mu and the loop gains, so that
// the single-cycle accumulators after it hold only an add and a saturation.
module iqc_reduce
  import iqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    grd_valid,
  input  logic [LANES-1:0]                    grd_adapt,
  input  logic [LANES-1:0][GRD_W-1:0]         grd_terms,
  input  logic [LANES-1:0][PERR_W-1:0]        grd_perr,
  input  logic [2:0]                          mu,
  input  logic [2:0]                          kp,
  input  logic [2:0]                          ki,

  output logic                                valid,
  output logic                                adapt,
  output logic [4*TAPS*ACC_W-1:0]             steps,
  output logic [NCO_W-1:0]                    integral,
  output logic [NCO_W-1:0]                    proportional
);

  localparam int PAIRS = LANES / 2;
  localparam int TERMS = 4 * TAPS;
  localparam int HALVES = 2;
  localparam int PAIR_TERM_W = TERM_W + 1;
  localparam int HALF_TERM_W = TERM_W + 2;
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

  // half sums: pairs 0 and 1 west, pairs 2 and 3 east
  logic [HALVES-1:0]                         half_valid;
  logic [HALVES-1:0]                         half_adapt;
  logic [HALVES-1:0][TERMS*HALF_TERM_W-1:0]  half_terms;
  logic [HALVES-1:0][PERR_W+1:0]             half_perr;

  for (genvar half = 0; half < HALVES; half++) begin : gen_half
    localparam int FIRST = 2 * half;
    localparam int SECOND = 2 * half + 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid[half] <= 1'b0;
        half_adapt[half] <= 1'b0;
      end else begin
        half_valid[half] <= pair_valid[FIRST] & pair_valid[SECOND];
        half_adapt[half] <= pair_adapt[FIRST] & pair_adapt[SECOND];
      end
    end

    for (genvar term = 0; term < TERMS; term++) begin : gen_term
      always_ff @(posedge clk) begin
        half_terms[half][term*HALF_TERM_W +: HALF_TERM_W] <=
          HALF_TERM_W'($signed(pair_terms[FIRST][term*PAIR_TERM_W +: PAIR_TERM_W])) +
          HALF_TERM_W'($signed(pair_terms[SECOND][term*PAIR_TERM_W +: PAIR_TERM_W]));
      end
    end

    always_ff @(posedge clk) begin
      half_perr[half] <= (PERR_W+2)'($signed(pair_perr[FIRST])) + (PERR_W+2)'($signed(pair_perr[SECOND]));
    end
  end

  // final sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      adapt <= 1'b0;
    end else begin
      valid <= &half_valid;
      adapt <= &half_adapt;
    end
  end

  // G << mu for each accumulator
  for (genvar term = 0; term < TERMS; term++) begin : gen_sum
    logic [SUM_TERM_W-1:0] sum;

    assign sum = SUM_TERM_W'($signed(half_terms[0][term*HALF_TERM_W +: HALF_TERM_W])) +
                 SUM_TERM_W'($signed(half_terms[1][term*HALF_TERM_W +: HALF_TERM_W]));

    always_ff @(posedge clk) begin
      steps[term*ACC_W +: ACC_W] <= ACC_W'($signed(sum)) << mu;
    end
  end

  // loop gains on E, rounded half up
  logic [NCO_W-1:0] error;

  assign error = NCO_W'($signed((PERR_W+3)'($signed(half_perr[0])) + (PERR_W+3)'($signed(half_perr[1]))));

  always_ff @(posedge clk) begin
    integral <= NCO_W'(($signed(error << ki) + 24'sd128) >>> 8);
    proportional <= NCO_W'(($signed(error << kp) + 24'sd4) >>> 3);
  end

endmodule
