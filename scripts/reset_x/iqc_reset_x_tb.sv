// Four-state reset check of iqc_top: no control output is unknown after reset
`timescale 1ns/1ps
module iqc_reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic [127:0] adc_data = '0;
  logic         eq_valid;
  logic [159:0] eq_data;
  logic [128:0] tx_in = '0;
  logic [128:0] tx_out;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  integer       errors = 0;

  iqc_top dut (.*);

  always #0.4545 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  task automatic check_controls(input string when);
    if (^{eq_valid, apb_pready, apb_pslverr, apb_prdata, scan_out} === 1'bx) begin
      $display("RESET_X FAIL %s: eq_valid %b apb_pready %b apb_pslverr %b apb_prdata %h scan_out %b",
               when, eq_valid, apb_pready, apb_pslverr, apb_prdata, scan_out);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Both resets from an unknown start: apb_presetn for its minimum of two
    // periods, rst_n until three apb_pclk edges after apb_presetn fell, as the
    // power-up order requires.
    repeat (2) @(posedge apb_pclk);
    #1 apb_presetn = 1'b1;
    @(posedge apb_pclk);
    @(posedge clk);
    #0.1 rst_n = 1'b1;

    // every control output known from six clk edges after the compute reset
    // and three apb_pclk edges after the APB reset, for a while
    repeat (6) @(posedge clk);
    repeat (3) @(posedge apb_pclk);
    repeat (400) begin
      @(negedge clk);
      check_controls("idle after reset");
    end

    // a register read still leaves no unknown control output
    @(posedge apb_pclk);
    #1 apb_psel = 1'b1;
    apb_paddr = 16'h0014;
    @(posedge apb_pclk);
    #1 apb_penable = 1'b1;
    repeat (4) begin
      @(negedge apb_pclk);
      check_controls("STATUS read");
    end
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (errors == 0)
      $display("RESET_X PASS");
    $finish;
  end

endmodule
