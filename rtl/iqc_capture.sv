// Raw sample capture into the two capture RAMs.
// A start command clears the word counter, and from then on every valid vector
// in the ADC input register becomes one write command; words 0 to 255 go to
// RAM 0 and 256 to 511 to RAM 1. Window reads use the same RAM input registers,
// which is safe because reads are refused while the capture is busy.
module iqc_capture
  import iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic                          sample_valid,
  input  logic [LANES*2*ADC_W-1:0]      stage1_data,
  output logic                          busy,
  output logic                          done,

  input  logic                          read_start,
  input  logic [8:0]                    read_word,
  output logic [LANES*2*ADC_W-1:0]      read_data
);

  logic       write;
  logic [8:0] count;
  logic [1:0] ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic       read_bank;
  logic [1:0][LANES*2*ADC_W-1:0] ram_rdata;

  assign write = busy & sample_valid & !start;

  // busy, done and word counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
    end else if (write) begin
      count <= count + 9'd1;
      if (&count) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // RAM input registers, shared by writes and window reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end else begin
      ram_ce[0] <= (write & !count[8]) | (read_start & !read_word[8]);
      ram_ce[1] <= (write & count[8]) | (read_start & read_word[8]);
      ram_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      ram_addr <= count[7:0];
    end else if (read_start) begin
      ram_addr <= read_word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= read_word[8];
    end
  end

  // The write data is feeder stage 1, which loads at the same edge as the
  // RAM input registers.
  iqc_capture_ram u_ram_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stage1_data),
    .rdata (ram_rdata[0])
  );

  iqc_capture_ram u_ram_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stage1_data),
    .rdata (ram_rdata[1])
  );

  assign read_data = ram_rdata[read_bank];

endmodule
