// Widely linear FIR of one lane. Tap k weighs the derotated sample y of lane
// j - k with its linear coefficient and the derotated image z with its image
// coefficient. We form radix-4 Booth partial products of every coefficient and
// sample, compress them to carry-save form per pair of products and then per
// output, and resolve the exact sum, which is rounded half up and saturated once
// in the output register.
module iqc_wl_fir
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pair_valid,
  input  logic [PAIR_W-1:0]      own_pair,
  input  logic [NBR_W-1:0]       neighbour_pairs,
  input  logic [TAP_W-1:0]       coef,
  output logic [TAPS*PAIR_W-1:0] tap_pairs,
  output logic                   out_valid,
  output logic [2*SMP_W-1:0]     out_data
);

  localparam int PRODUCTS = 4 * TAPS;
  localparam int PAIRS = PRODUCTS / 2;
  localparam int DIGITS = SMP_W / 2;
  localparam int BOOTH_W = COEF_W + 1;
  localparam int PAIR_ROWS = 2 * (DIGITS + 1);
  localparam int SUM_ROWS = 2 * PAIRS + 1;
  localparam int SUM_W = COEF_W + SMP_W + $clog2(PRODUCTS);
  localparam int FRACTION_W = COEF_W - 2;
  localparam int ROUNDED_W = SUM_W - FRACTION_W;
  localparam logic signed [ROUNDED_W-1:0] OUT_MAX = ROUNDED_W'(2 ** (SMP_W - 1) - 1);
  localparam logic signed [ROUNDED_W-1:0] OUT_MIN = -ROUNDED_W'(2 ** (SMP_W - 1));

  // rows left after a number of 3:2 compressor levels
  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int levels;
    levels = 0;
    while (rows_at(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int PAIR_LEVELS = tree_levels(PAIR_ROWS);
  localparam int SUM_LEVELS = tree_levels(SUM_ROWS);

  // Every Booth row enters the tree with its sign bit inverted, which adds
  // 2^(BOOTH_W-1) at the row's weight instead of a sign extension. The sum
  // removes all of these offsets with one constant row.
  function automatic logic [SUM_W-1:0] row_offsets();
    logic [SUM_W-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset + (SUM_W'(1) << (BOOTH_W - 1 + 2 * digit));
    end
    return SUM_W'(PRODUCTS) * offset;
  endfunction

  localparam logic [SUM_W-1:0] CORRECTION = -row_offsets();

  function automatic logic [SMP_W-1:0] round_saturate(input logic [SUM_W-1:0] sum);
    logic signed [ROUNDED_W-1:0] rounded;
    rounded = ROUNDED_W'($signed(sum + SUM_W'(2 ** (FRACTION_W - 1))) >>> FRACTION_W);
    if (rounded > OUT_MAX) begin
      return OUT_MAX[SMP_W-1:0];
    end else if (rounded < OUT_MIN) begin
      return OUT_MIN[SMP_W-1:0];
    end
    return rounded[SMP_W-1:0];
  endfunction

  // valid per stage
  logic tap_valid;
  logic pair_sum_valid;
  logic compressed_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      pair_sum_valid <= 1'b0;
      compressed_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tap_valid <= pair_valid;
      pair_sum_valid <= tap_valid;
      compressed_valid <= pair_sum_valid;
      sum_valid <= compressed_valid;
      out_valid <= sum_valid;
    end
  end

  // edge 3: sample registers, tap 0 first
  always_ff @(posedge clk) begin
    tap_pairs <= {neighbour_pairs, own_pair};
  end

  // [0] is the I output and [1] the Q output
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [SUM_W-1:0] sum_rows [SUM_ROWS];

    // edge 4: pairs of products, each compressed to carry-save form
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic [SUM_W-1:0] rows [PAIR_ROWS];

      for (genvar side = 0; side < 2; side++) begin : g_product
        // I pairs a, b, c, d with yI, yQ, zI, zQ and Q with yQ, yI, zQ, zI
        localparam int TAP = pair / 2;
        localparam int TERM = 2 * (pair % 2) + side;
        localparam int FIELD = (part == 0) ? (TERM ^ 1) : TERM;

        // b yQ and d zQ are subtracted from the I sum
        localparam bit SUBTRACT = (part == 0) && (side == 1);

        logic [COEF_W-1:0] weight;
        logic [SMP_W:0] sample;
        logic [2*DIGITS-1:0] negative;

        assign weight = coef[4*COEF_W*TAP+COEF_W*TERM +: COEF_W];
        assign sample = {tap_pairs[PAIR_W*TAP+SMP_W*FIELD +: SMP_W], 1'b0};

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
          logic [2:0] window;
          logic one;
          logic two;
          logic [BOOTH_W-1:0] magnitude;
          logic [BOOTH_W-1:0] row;

          assign window = sample[2*digit +: 3];
          assign one = window[1] ^ window[0];
          assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
          assign magnitude = ({BOOTH_W{one}} & {weight[COEF_W-1], weight}) | ({BOOTH_W{two}} & {weight, 1'b0});
          assign negative[2*digit] = window[2] ^ SUBTRACT;
          assign negative[2*digit+1] = 1'b0;
          assign row = magnitude ^ {BOOTH_W{negative[2*digit]}};
          assign rows[DIGITS*side+digit] = SUM_W'({~row[BOOTH_W-1], row[BOOTH_W-2:0]}) << (2 * digit);
        end

        // the +1 of every negated row
        assign rows[2*DIGITS+side] = SUM_W'(negative);
      end

      for (genvar level = 0; level <= PAIR_LEVELS; level++) begin : g_level
        logic [SUM_W-1:0] row [rows_at(PAIR_ROWS, level)];

        if (level == 0) begin : g_input
          assign row = rows;
        end else begin : g_compress
          localparam int ABOVE = rows_at(PAIR_ROWS, level - 1);
          localparam int GROUPS = ABOVE / 3;

          for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [SUM_W-1:0] first;
            logic [SUM_W-1:0] second;
            logic [SUM_W-1:0] third;
            assign first = g_level[level-1].row[3*group];
            assign second = g_level[level-1].row[3*group+1];
            assign third = g_level[level-1].row[3*group+2];
            assign row[2*group] = first ^ second ^ third;
            assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
          end

          for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
            assign row[rest-GROUPS] = g_level[level-1].row[rest];
          end
        end
      end

      logic [SUM_W-1:0] pair_sum;
      logic [SUM_W-1:0] pair_carry;

      always_ff @(posedge clk) begin
        pair_sum <= g_level[PAIR_LEVELS].row[0];
        pair_carry <= g_level[PAIR_LEVELS].row[1];
      end

      assign sum_rows[2*pair] = pair_sum;
      assign sum_rows[2*pair+1] = pair_carry;
    end

    assign sum_rows[2*PAIRS] = CORRECTION;

    // edge 5: all pairs of the output, compressed to carry-save form
    for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_level
      logic [SUM_W-1:0] row [rows_at(SUM_ROWS, level)];

      if (level == 0) begin : g_input
        assign row = sum_rows;
      end else begin : g_compress
        localparam int ABOVE = rows_at(SUM_ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [SUM_W-1:0] first;
          logic [SUM_W-1:0] second;
          logic [SUM_W-1:0] third;
          assign first = g_level[level-1].row[3*group];
          assign second = g_level[level-1].row[3*group+1];
          assign third = g_level[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
          assign row[rest-GROUPS] = g_level[level-1].row[rest];
        end
      end
    end

    logic [SUM_W-1:0] sum_row;
    logic [SUM_W-1:0] carry_row;
    logic [SUM_W-1:0] sum;

    always_ff @(posedge clk) begin
      sum_row <= g_level[SUM_LEVELS].row[0];
      carry_row <= g_level[SUM_LEVELS].row[1];
    end

    // edge 6: exact sum
    always_ff @(posedge clk) begin
      sum <= sum_row + carry_row;
    end

    // edge 7: output register
    always_ff @(posedge clk) begin
      out_data[SMP_W*(1-part) +: SMP_W] <= round_saturate(sum);
    end
  end

endmodule
