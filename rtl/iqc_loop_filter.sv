// Carrier loop filter: frequency integrator F, proportional term Pr and the
// NCO step S = F + Pr. All three update in a single cycle on the reduced phase
// error. S is loaded from the next values of F and Pr, so it never lags them.
module iqc_loop_filter
  import iqc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              valid,
  input  logic [PERR_W+2:0] perr,
  input  logic              loop_on,
  input  logic [2:0]        kp,
  input  logic [2:0]        ki,
  input  logic              freq_load,
  input  logic [NCO_W-1:0]  freq_init,

  output logic [NCO_W-1:0]  freq,
  output logic [NCO_W-1:0]  step
);

  logic [NCO_W-1:0] error;
  logic [NCO_W-1:0] integral;
  logic [NCO_W-1:0] proportional;
  logic [NCO_W-1:0] prop;
  logic [NCO_W-1:0] freq_next;
  logic [NCO_W-1:0] prop_next;

  assign error = NCO_W'($signed(perr));

  // gains, rounded half up
  assign integral = NCO_W'(($signed(error << ki) + 24'sd128) >>> 8);
  assign proportional = NCO_W'(($signed(error << kp) + 24'sd4) >>> 3);

  always_comb begin
    freq_next = freq;
    prop_next = prop;
    if (freq_load) begin
      freq_next = freq_init;
      prop_next = '0;
    end else if (valid) begin
      if (loop_on) begin
        freq_next = freq + integral;
        prop_next = proportional;
      end else begin
        prop_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq <= '0;
      prop <= '0;
      step <= '0;
    end else begin
      freq <= freq_next;
      prop <= prop_next;
      step <= freq_next + prop_next;
    end
  end

endmodule
