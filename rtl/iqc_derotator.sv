// Derotator of one lane. The quarter-wave table gives the sine and cosine of
// the lane phase, which we fold by quadrant and register. The sample is then
// multiplied with both, each product kept as two partial products on the two
// halves of the sample, and the next stage adds them into the derotated sample
// y = r e^(-j theta) and the derotated image z = conj(r) e^(-j theta).
module iqc_derotator
  import iqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PHASE_W-1:0] phase,
  input  logic               sample_valid,
  input  logic [2*ADC_W-1:0] sample,
  output logic               pair_valid,
  output logic [PAIR_W-1:0]  pair
);

  localparam int TABLE_W = 10;
  localparam int TRIG_W = TABLE_W + 1;
  localparam int LOW_W = ADC_W / 2;
  localparam int HIGH_W = ADC_W - LOW_W;
  localparam int PARTIAL_W = TRIG_W + HIGH_W;
  localparam int SUM_W = TRIG_W + ADC_W;
  localparam int SHIFT = 9;
  localparam logic [SUM_W-1:0] HALF = SUM_W'(2 ** (SHIFT - 1));

  // edge 0: sine and cosine, folded by quadrant
  logic [TABLE_W-1:0] table_sine;
  logic [TABLE_W-1:0] table_cosine;
  logic signed [TRIG_W-1:0] sine_next;
  logic signed [TRIG_W-1:0] cosine_next;
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine;

  iqc_sincos_rom u_table (
    .index  (phase[PHASE_W-3:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_comb begin
    case (phase[PHASE_W-1:PHASE_W-2])
      2'd0: begin
        sine_next = TRIG_W'(table_sine);
        cosine_next = TRIG_W'(table_cosine);
      end
      2'd1: begin
        sine_next = TRIG_W'(table_cosine);
        cosine_next = -TRIG_W'(table_sine);
      end
      2'd2: begin
        sine_next = -TRIG_W'(table_sine);
        cosine_next = -TRIG_W'(table_cosine);
      end
      default: begin
        sine_next = -TRIG_W'(table_cosine);
        cosine_next = TRIG_W'(table_sine);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sine <= sine_next;
    cosine <= cosine_next;
  end

  // edge 1: partial products of rI c, rQ s, rQ c and rI s
  logic signed [ADC_W-1:0] factor [4];
  logic signed [TRIG_W-1:0] trig [4];
  logic signed [PARTIAL_W-1:0] partial_high [4];
  logic signed [PARTIAL_W-1:0] partial_low [4];

  assign factor[0] = sample[2*ADC_W-1:ADC_W];
  assign factor[1] = sample[ADC_W-1:0];
  assign factor[2] = sample[ADC_W-1:0];
  assign factor[3] = sample[2*ADC_W-1:ADC_W];
  assign trig[0] = cosine;
  assign trig[1] = sine;
  assign trig[2] = cosine;
  assign trig[3] = sine;

  for (genvar product = 0; product < 4; product++) begin : g_product
    always_ff @(posedge clk) begin
      partial_high[product] <= PARTIAL_W'(trig[product]) * PARTIAL_W'($signed(factor[product][ADC_W-1:LOW_W]));
      partial_low[product] <= PARTIAL_W'(trig[product]) * PARTIAL_W'($signed({1'b0, factor[product][LOW_W-1:0]}));
    end
  end

  // partial products at full width
  logic signed [SUM_W-1:0] high_shifted [4];
  logic signed [SUM_W-1:0] low_extended [4];

  for (genvar product = 0; product < 4; product++) begin : g_extend
    assign high_shifted[product] = SUM_W'(partial_high[product]) <<< LOW_W;
    assign low_extended[product] = SUM_W'(partial_low[product]);
  end

  // edge 2: y and z, rounded half up
  // Each sum is written out from the partial products, with no shared
  // subexpression, so that synthesis builds one carry-save adder for each.
  logic signed [SUM_W-1:0] sum_y_i;
  logic signed [SUM_W-1:0] sum_y_q;
  logic signed [SUM_W-1:0] sum_z_i;
  logic signed [SUM_W-1:0] sum_z_q;

  assign sum_y_i = high_shifted[0] + high_shifted[1] + low_extended[0] + low_extended[1] + HALF;
  assign sum_y_q = high_shifted[2] - high_shifted[3] + low_extended[2] - low_extended[3] + HALF;
  assign sum_z_i = high_shifted[0] - high_shifted[1] + low_extended[0] - low_extended[1] + HALF;
  assign sum_z_q = HALF - high_shifted[2] - high_shifted[3] - low_extended[2] - low_extended[3];

  always_ff @(posedge clk) begin
    pair <= {
      SMP_W'(sum_z_i >>> SHIFT),
      SMP_W'(sum_z_q >>> SHIFT),
      SMP_W'(sum_y_i >>> SHIFT),
      SMP_W'(sum_y_q >>> SHIFT)
    };
  end

  // valid per stage
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      pair_valid <= product_valid;
    end
  end

endmodule
