// Carrier loop filter: frequency integrator F, proportional term Pr and the
// NCO step S = F + Pr. All three update in a single cycle on the reduced phase
// error, whose gains the reduction has already applied. S is loaded from the
// next values of F and Pr, so it never lags them.
module iqc_loop_filter
  import iqc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              valid,
  input  logic [NCO_W-1:0]  integral,
  input  logic [NCO_W-1:0]  proportional,
  input  logic              loop_on,
  input  logic              freq_load,
  input  logic [NCO_W-1:0]  freq_init,

  output logic [NCO_W-1:0]  freq,
  output logic [NCO_W-1:0]  step
);

  logic [NCO_W-1:0] prop;
  logic [NCO_W-1:0] freq_next;
  logic [NCO_W-1:0] prop_next;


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
