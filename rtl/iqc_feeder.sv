// Sample feeders from the ADC pins to the tiles, and the output collectors.
// The ADC input register and stage 1 sit in the west column, stage 2 has one
// group beside every tile, and the collectors sit at the east edge.
// A collector lane loads only with its tile's output valid, so eq_data holds
// the last valid vector through bubbles.
module iqc_feeder
  import iqc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               loaded,

  // ADC side
  input  logic                               adc_valid,
  input  logic [LANES*2*ADC_W-1:0]           adc_data,
  output logic                               sample_valid,
  output logic [LANES*2*ADC_W-1:0]           stage1_data,

  // tile inputs
  output logic [LANES-1:0]                   smp_valid,
  output logic [LANES-1:0][2*ADC_W-1:0]      smp_data,

  // tile outputs
  input  logic [LANES-1:0]                   out_valid,
  input  logic [LANES-1:0][2*SMP_W-1:0]      out_data,
  output logic                               eq_valid,
  output logic [LANES*2*SMP_W-1:0]           eq_data
);

  logic [LANES*2*ADC_W-1:0] input_data;
  logic                     stage1_valid;

  // ADC input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid & loaded;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= adc_data;
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= input_data;
  end

  // Stage 2, one group beside each tile. The valid copies are kept apart in
  // synthesis, since a merged flip-flop would drive all eight tiles.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage2
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        smp_valid[lane] <= 1'b0;
      end else begin
        smp_valid[lane] <= stage1_valid;
      end
    end

    always_ff @(posedge clk) begin
      smp_data[lane] <= stage1_data[lane*2*ADC_W +: 2*ADC_W];
    end
  end

  // east collectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= out_valid[0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_collector
    always_ff @(posedge clk) begin
      if (out_valid[lane]) begin
        eq_data[lane*2*SMP_W +: 2*SMP_W] <= out_data[lane];
      end
    end
  end

endmodule
