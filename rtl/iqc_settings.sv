// Compute-side copies of the APB settings.
// The APB side raises a request with its registers held stable. At the edge
// that accepts it, every copy loads through one clock gate, the loaded flag
// sets and the command bits enter a one-cycle command register, so commands
// act one edge later with the new settings already in place.
module iqc_settings
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // transfer from the APB domain
  input  logic                      req,
  input  logic                      req_tag,
  output logic [1:0]                ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]               apb_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]               apb_hist_interval,
  input  logic [NCO_W-1:0]          apb_freq_init,
  input  logic [4*TAPS*COEF_W-1:0]  apb_tap_init,
  input  logic [2:0]                apb_command,

  // copies
  output logic                      loaded,
  output logic                      qam16,
  output logic                      adapt,
  output logic                      loop_on,
  output logic                      freeze,
  output logic [2:0]                mu,
  output logic [2:0]                kp,
  output logic [2:0]                ki,
  output logic [15:0]               hist_interval,
  output logic [NCO_W-1:0]          freq_init,
  output logic [4*TAPS*COEF_W-1:0]  tap_init,

  // commands, one cycle each
  output logic                      tap_load,
  output logic                      freq_load,
  output logic                      capture_start
);

  localparam logic [4*TAPS*COEF_W-1:0] TAP_RESET = (4*TAPS*COEF_W)'(1 << (COEF_W - 2));

  logic accept;
  logic copy_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  iqc_handshake u_handshake (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_async (req),
    .tag_async (req_tag),
    .accept    (accept),
    .finish    (),
    .ack       (ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  iqc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // copies, reset to the APB reset values
  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      qam16 <= 1'b0;
      adapt <= 1'b0;
      loop_on <= 1'b0;
      freeze <= 1'b0;
      mu <= '0;
      kp <= '0;
      ki <= '0;
      hist_interval <= '0;
      freq_init <= '0;
      tap_init <= TAP_RESET;
    end else begin
      qam16 <= apb_ctrl[0];
      adapt <= apb_ctrl[1];
      loop_on <= apb_ctrl[2];
      freeze <= apb_ctrl[3];
      mu <= apb_ctrl[6:4];
      kp <= apb_ctrl[10:8];
      ki <= apb_ctrl[14:12];
      hist_interval <= apb_hist_interval;
      freq_init <= apb_freq_init;
      tap_init <= apb_tap_init;
    end
  end

  // loaded flag and command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      tap_load <= 1'b0;
      freq_load <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      loaded <= loaded | accept;
      tap_load <= accept & apb_command[0];
      freq_load <= accept & apb_command[1];
      capture_start <= accept & apb_command[2];
    end
  end

endmodule
