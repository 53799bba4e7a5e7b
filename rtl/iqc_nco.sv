// NCO phase accumulator and the lane phase registers
module iqc_nco
  import iqc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sample_valid,
  input  logic [NCO_W-1:0]               step,
  output logic [NCO_W-1:0]               phase,
  output logic [LANES-1:0][PHASE_W-1:0]  phs_lane
);

  // Steps once for every valid vector in the ADC input register, by eight
  // lanes' worth, so the next vector starts where this one ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= phase + (step << 3);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // only the top bits are kept, the rest carry into them
    /* verilator lint_off UNUSEDSIGNAL */
    logic [NCO_W-1:0] lane_phase;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lane_phase = phase + NCO_W'(lane) * step;

    always_ff @(posedge clk) begin
      phs_lane[lane] <= lane_phase[NCO_W-1 -: PHASE_W];
    end
  end

endmodule
