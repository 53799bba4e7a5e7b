// Sign-error LMS gradient terms csgn(e) conj(x) for every tap sample. The tap
// samples are delayed from the FIR sample registers to meet the error of the
// output that they formed, and the terms load through a clock gate only while
// adaptation is on.
module iqc_lms_grad
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   adapt,
  input  logic [TAPS*PAIR_W-1:0] tap_pairs,
  input  logic                   error_valid,
  input  logic [1:0]             error_negative,
  input  logic                   error_same_sign,
  output logic                   grd_adapt,
  output logic [GRD_W-1:0]       grd_terms
);

  // edges 4 to 7: tap samples
  localparam int DELAY = 4;

  logic [TAPS*PAIR_W-1:0] delayed [DELAY];

  always_ff @(posedge clk) begin
    delayed[0] <= tap_pairs;
    for (int stage = 1; stage < DELAY; stage++) begin
      delayed[stage] <= delayed[stage-1];
    end
  end

  function automatic logic [TERM_W-1:0] negate_if(input logic [TERM_W-1:0] value, input logic negative);
    return (value ^ {TERM_W{negative}}) + TERM_W'(negative);
  endfunction

  // With sI = sQ, lin_re = sI (yI + yQ) and lin_im = sQ (yI - yQ), otherwise
  // lin_re = sI (yI - yQ) and lin_im = sQ (yI + yQ), and z alike. So edge 8
  // holds these sums and differences instead of the samples, and the term
  // stage only selects and negates.
  logic sign_i;
  logic sign_q;
  logic [GRD_W-1:0] terms;

  assign sign_i = error_negative[1];
  assign sign_q = error_negative[0];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [SMP_W-1:0] y_i;
    logic signed [SMP_W-1:0] y_q;
    logic signed [SMP_W-1:0] z_i;
    logic signed [SMP_W-1:0] z_q;
    logic [TERM_W-1:0] sum_y;
    logic [TERM_W-1:0] difference_y;
    logic [TERM_W-1:0] sum_z;
    logic [TERM_W-1:0] difference_z;

    assign {z_i, z_q, y_i, y_q} = delayed[DELAY-1][PAIR_W*tap +: PAIR_W];

    always_ff @(posedge clk) begin
      sum_y <= TERM_W'(y_i) + TERM_W'(y_q);
      difference_y <= TERM_W'(y_i) - TERM_W'(y_q);
      sum_z <= TERM_W'(z_i) + TERM_W'(z_q);
      difference_z <= TERM_W'(z_i) - TERM_W'(z_q);
    end

    // edge 9: lin_re, lin_im, img_re, img_im
    assign terms[4*TERM_W*tap+0*TERM_W +: TERM_W] = negate_if(error_same_sign ? sum_y : difference_y, sign_i);
    assign terms[4*TERM_W*tap+1*TERM_W +: TERM_W] = negate_if(error_same_sign ? difference_y : sum_y, sign_q);
    assign terms[4*TERM_W*tap+2*TERM_W +: TERM_W] = negate_if(error_same_sign ? sum_z : difference_z, sign_i);
    assign terms[4*TERM_W*tap+3*TERM_W +: TERM_W] = negate_if(error_same_sign ? difference_z : sum_z, sign_q);
  end

  // Terms load only with adaptation on, through the gate. The terms have no
  // reset, so the gate need not open during reset.
  logic term_enable;
  logic term_clk;

  assign term_enable = error_valid && adapt;

  iqc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    grd_terms <= terms;
  end

  // grd_adapt loads in every cycle, so it marks exactly the edges at which the
  // terms loaded. Behind the gate it could only ever load a one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grd_adapt <= 1'b0;
    end else begin
      grd_adapt <= error_valid && adapt;
    end
  end

endmodule
