// Tap accumulators and the coefficient register.
// Every part of every tap has a 24-bit accumulator that takes the reduced
// gradient term, already shifted by mu, with saturation, in a single cycle. A tap load
// command overwrites all of them with the initial coefficients. The coefficient
// register takes the top 12 bits of each accumulator one edge later.
module iqc_tap_acc
  import iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          adapt,
  input  logic [4*TAPS*ACC_W-1:0]       steps,
  input  logic                          tap_load,
  input  logic [4*TAPS*COEF_W-1:0]      tap_init,

  output logic [TAP_W-1:0]              tap_coef
);

  localparam int COUNT = 4 * TAPS;
  localparam logic [ACC_W-1:0] PASS = {COEF_W'(1 << (COEF_W - 2)), {(ACC_W-COEF_W){1'b0}}};
  localparam logic [ACC_W-1:0] MAX = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic [ACC_W-1:0] MIN = {1'b1, {(ACC_W-1){1'b0}}};

  logic acc_clk;

  iqc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (adapt | tap_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar i = 0; i < COUNT; i++) begin : gen_acc
    logic [ACC_W-1:0] acc;
    logic [ACC_W:0]   diff;
    logic [ACC_W-1:0] next;

    // acc - (G << mu), one bit wider to see the overflow
    assign diff = {acc[ACC_W-1], acc} - {steps[i*ACC_W+ACC_W-1], steps[i*ACC_W +: ACC_W]};

    always_comb begin
      if (diff[ACC_W] != diff[ACC_W-1]) begin
        next = diff[ACC_W] ? MIN : MAX;
      end else begin
        next = diff[ACC_W-1:0];
      end
    end

    // Clocked only through the gate, so adaptation is the default branch.
    // Reset puts tap 0 part a at 1.0 for a pass-through filter.
    always_ff @(posedge acc_clk) begin
      if (!rst_n) begin
        acc <= (i == 0) ? PASS : '0;
      end else if (tap_load) begin
        acc <= {tap_init[i*COEF_W +: COEF_W], {(ACC_W-COEF_W){1'b0}}};
      end else begin
        acc <= next;
      end
    end

    always_ff @(posedge clk) begin
      tap_coef[i*COEF_W +: COEF_W] <= acc[ACC_W-1 -: COEF_W];
    end
  end

endmodule
