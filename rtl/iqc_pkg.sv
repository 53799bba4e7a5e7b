// Sizing parameter and the widths that follow from it
package iqc_pkg;

  localparam int TAPS = 3;
  localparam int LANES = 8;

  // samples and coefficients
  localparam int ADC_W = 8;
  localparam int SMP_W = 10;
  localparam int COEF_W = 12;
  localparam int PHASE_W = 10;
  localparam int PAIR_W = 4 * SMP_W;

  // tile boundary
  localparam int NBR_W = PAIR_W * (TAPS - 1);
  localparam int TAP_W = 4 * COEF_W * TAPS;
  localparam int TERM_W = 11;
  localparam int GRD_W = 4 * TERM_W * TAPS;
  localparam int PERR_W = 12;

  // loop state
  localparam int ACC_W = 24;
  localparam int NCO_W = 24;

endpackage
