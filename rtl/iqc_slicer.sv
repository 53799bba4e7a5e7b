// Slicer: decision, error and decision-directed phase error
module iqc_slicer
  import iqc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                qam16,
  input  logic                in_valid,
  input  logic [2*SMP_W-1:0]  in_data,
  output logic                error_valid,
  output logic [1:0]          error_negative,
  output logic                error_same_sign,
  output logic                perr_valid,
  output logic [PERR_W-1:0]   perr
);

  localparam int ERR_W = SMP_W + 1;

  function automatic logic signed [ERR_W-1:0] slice_error(
    input logic signed [SMP_W-1:0] value,
    input logic qam16_mode
  );
    logic signed [ERR_W-1:0] level;
    if (!qam16_mode) begin
      level = value[SMP_W-1] ? -ERR_W'(128) : ERR_W'(128);
    end else if (value >= 128) begin
      level = ERR_W'(192);
    end else if (value >= 0) begin
      level = ERR_W'(64);
    end else if (value >= -128) begin
      level = -ERR_W'(64);
    end else begin
      level = -ERR_W'(192);
    end
    return ERR_W'(value) - level;
  endfunction

  // edge 8: error and quadrant signs
  logic signed [ERR_W-1:0] error_i_next;
  logic signed [ERR_W-1:0] error_q_next;
  logic signed [ERR_W-1:0] error_i;
  logic signed [ERR_W-1:0] error_q;
  logic quadrant_i_negative;
  logic quadrant_q_negative;

  assign error_i_next = slice_error(in_data[2*SMP_W-1:SMP_W], qam16);
  assign error_q_next = slice_error(in_data[SMP_W-1:0], qam16);

  always_ff @(posedge clk) begin
    error_i <= error_i_next;
    error_q <= error_q_next;
    quadrant_i_negative <= in_data[2*SMP_W-1];
    quadrant_q_negative <= in_data[SMP_W-1];
  end

  assign error_negative = {error_i[ERR_W-1], error_q[ERR_W-1]};

  // The gradient selects every term on equal error signs, so this bit comes
  // from its own flip-flop rather than from a gate behind the sign flip-flops.
  always_ff @(posedge clk) begin
    error_same_sign <= error_i_next[ERR_W-1] == error_q_next[ERR_W-1];
  end

  // edge 9: perr = qI eQ - qQ eI, each negation as inversion and carry-in
  logic [PERR_W-1:0] term_q;
  logic [PERR_W-1:0] term_i;
  logic negate_q;
  logic negate_i;

  assign negate_q = quadrant_i_negative;
  assign negate_i = !quadrant_q_negative;
  assign term_q = PERR_W'(error_q) ^ {PERR_W{negate_q}};
  assign term_i = PERR_W'(error_i) ^ {PERR_W{negate_i}};

  always_ff @(posedge clk) begin
    perr <= term_q + term_i + PERR_W'(negate_q) + PERR_W'(negate_i);
  end

  // valid per stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      perr_valid <= 1'b0;
    end else begin
      error_valid <= in_valid;
      perr_valid <= error_valid;
    end
  end

endmodule
