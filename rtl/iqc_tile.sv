// Lane tile: derotator, widely linear FIR, slicer and gradient terms of one lane.
// Every port except the neighbour feedthroughs and scan_en is registered next
// to its pin.
module iqc_tile
  import iqc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 smp_valid,
  input  logic [2*ADC_W-1:0]   smp_data,
  input  logic [PHASE_W-1:0]   phs_lane,
  input  logic [TAP_W-1:0]     tap_coef,
  input  logic                 cfg_qam16,
  input  logic                 cfg_adapt,
  output logic                 grd_valid,
  output logic                 grd_adapt,
  output logic [GRD_W-1:0]     grd_terms,
  output logic [PERR_W-1:0]    grd_perr,
  output logic                 out_valid,
  output logic [2*SMP_W-1:0]   out_data,
  input  logic [NBR_W-1:0]     nbr_in,
  output logic [NBR_W-1:0]     nbr_out,
  input  logic                 scan_en,
  // scan_in is connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  // pin registers
  logic reset_n;
  logic [PHASE_W-1:0] phase;
  logic [TAP_W-1:0] coef;
  logic qam16;
  logic adapt;
  logic sample_valid;
  logic [2*ADC_W-1:0] sample;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    phase <= phs_lane;
    coef <= tap_coef;
    qam16 <= cfg_qam16;
    adapt <= cfg_adapt;
    sample <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // derotator
  logic pair_valid;
  logic [PAIR_W-1:0] pair;

  iqc_derotator u_derotator (
    .clk          (clk),
    .rst_n        (reset_n),
    .phase        (phase),
    .sample_valid (sample_valid),
    .sample       (sample),
    .pair_valid   (pair_valid),
    .pair         (pair)
  );

  // own pair downstream, upstream pairs passed through
  assign nbr_out = {nbr_in[NBR_W-PAIR_W-1:0], pair};

  // widely linear FIR
  logic [TAPS*PAIR_W-1:0] tap_pairs;

  iqc_wl_fir u_fir (
    .clk             (clk),
    .rst_n           (reset_n),
    .pair_valid      (pair_valid),
    .own_pair        (pair),
    .neighbour_pairs (nbr_in),
    .coef            (coef),
    .tap_pairs       (tap_pairs),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

  // slicer
  logic error_valid;
  logic [1:0] error_negative;
  logic error_same_sign;

  iqc_slicer u_slicer (
    .clk             (clk),
    .rst_n           (reset_n),
    .qam16           (qam16),
    .in_valid        (out_valid),
    .in_data         (out_data),
    .error_valid     (error_valid),
    .error_negative  (error_negative),
    .error_same_sign (error_same_sign),
    .perr_valid      (grd_valid),
    .perr            (grd_perr)
  );

  // gradient terms
  iqc_lms_grad u_gradient (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .adapt           (adapt),
    .tap_pairs       (tap_pairs),
    .error_valid     (error_valid),
    .error_negative  (error_negative),
    .error_same_sign (error_same_sign),
    .grd_adapt       (grd_adapt),
    .grd_terms       (grd_terms)
  );

  assign scan_out = '0;

endmodule
