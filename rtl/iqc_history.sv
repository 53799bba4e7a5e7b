// History of the loop state in a 64-word ring in the history RAM.
// Every N-th valid vector in the ADC input register triggers a snapshot of the
// coefficient register, F, P and the seq_number number into the snapshot
// register, and the RAM writes it at the old pointer one edge later. Beyond
// four taps a snapshot takes two consecutive words, written on two edges.
module iqc_history
  import iqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic [15:0]        interval,
  input  logic               freeze,
  input  logic [TAP_W-1:0]   tap_coef,
  input  logic [NCO_W-1:0]   freq,
  input  logic [NCO_W-1:0]   phase,

  output logic               frozen,
  output logic [5:0]         pointer,
  output logic [15:0]        seq_number,

  input  logic               read_start,
  input  logic [5:0]         read_word,
  output logic [255:0]       read_data
);

  localparam int WORD_W = 256;
  localparam int COEF_FIELD_W = WORD_W - 2 * NCO_W - 16;
  localparam int WORDS = (TAP_W > COEF_FIELD_W) ? 2 : 1;

  logic                      counting;
  logic [16:0]               count_next;
  logic                      blocked;
  logic                      trigger;
  logic [15:0]               count;
  logic [WORDS*WORD_W-1:0]   snapshot;
  logic [WORDS*WORD_W-1:0]   snapshot_next;
  logic                      snapshot_clk;
  logic                      ram_ce;
  logic                      ram_we;
  logic [5:0]                ram_addr;
  logic [WORD_W-1:0]         ram_wdata;
  logic                      second_write;
  logic [COEF_FIELD_W-1:0]   coef_field;
  logic [WORD_W-1:0]         first_word;

  // interval counter
  assign counting = (interval != '0) & !freeze;
  assign count_next = {1'b0, count} + 17'd1;
  assign trigger = counting & sample_valid & (count_next >= {1'b0, interval}) & !blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pointer <= '0;
      seq_number <= '0;
    end else begin
      if (counting & sample_valid) begin
        count <= trigger ? '0 : count_next[15:0];
      end
      if (trigger) begin
        pointer <= pointer + 6'(WORDS);
        seq_number <= seq_number + 16'd1;
      end
    end
  end

  // snapshot register
  iqc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (trigger),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  assign first_word = {seq_number, phase, freq, coef_field};

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

  // second word of a long snapshot
  if (WORDS == 1) begin : gen_one_word
    assign coef_field = COEF_FIELD_W'(tap_coef);
    assign snapshot_next = first_word;
    assign blocked = 1'b0;
    assign second_write = 1'b0;
    assign ram_wdata = snapshot;
  end else begin : gen_two_words
    logic second;

    assign coef_field = tap_coef[COEF_FIELD_W-1:0];
    assign snapshot_next = {WORD_W'(tap_coef[TAP_W-1:COEF_FIELD_W]), first_word};

    // A trigger on the edge that issues the second word is dropped, and the
    // counter goes on so that the next valid vector triggers.
    assign blocked = ram_we & !second;
    assign second_write = ram_we & !second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= second_write;
      end
    end

    assign ram_wdata = second ? snapshot[WORD_W +: WORD_W] : snapshot[WORD_W-1:0];
  end

  // RAM input registers, shared by snapshot writes and window reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= trigger | second_write | read_start;
      ram_we <= trigger | second_write;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      ram_addr <= pointer;
    end else if (second_write) begin
      ram_addr <= ram_addr + 6'd1;
    end else if (read_start) begin
      ram_addr <= read_word;
    end
  end

  iqc_history_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  // Frozen sets only once no write is left in the RAM input registers, so a
  // set bit means that the RAM has stopped changing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= freeze & !ram_we;
    end
  end

endmodule
