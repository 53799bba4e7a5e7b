// Scan shift testbench for the tile or, with TOP defined, the top

`timescale 1ns/1ps

module scan_shift_tb;
`ifdef TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // device
`ifdef TOP
  logic apb_pclk = 1'b0;

  iqc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .adc_valid(1'b0),
    .adc_data(128'b0),
    .eq_valid(),
    .eq_data(),
    .tx_in(129'b0),
    .tx_out(),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  iqc_tile dut (
    .cfg_adapt(1'b0),
    .cfg_qam16(1'b0),
    .clk(clk),
    .grd_adapt(),
    .grd_valid(),
    .out_valid(),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .smp_valid(1'b0),
    .grd_perr(),
    .grd_terms(),
    .nbr_in(80'b0),
    .nbr_out(),
    .out_data(),
    .phs_lane(10'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(16'b0),
    .tap_coef(144'b0)
  );
`endif

  // expected chains
  int length [CHAINS];
  int parity [CHAINS];
  int cycles;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Mismatches of chain k against its input delayed by delay cycles and
  // inverted when invert is set, over every cycle that the delay fills.
  function automatic int mismatches(int k, int delay, bit invert);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[k][t] !== (sent[k][t-delay] ^ invert))
        count++;
    return count;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int longest = 0;
    int failures = 0;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN_SHIFT FAIL: no expected length for chain %0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", k), parity[k]))
        parity[k] = -1;
      longest = (length[k] > longest) ? length[k] : longest;
      lfsr[k] = 32'hace1_0001 + 32'h9e37_79b9 * k;
    end

    // Fill the longest chain, then flush it out once more with margin.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][0];
        sent[k][t] = lfsr[k][0];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      end
      #4;
      for (int k = 0; k < CHAINS; k++)
        seen[k][t] = scan_out[k];
      #1 clk = 1'b1;
`ifdef TOP
      apb_pclk = 1'b1;
`endif
      #5 clk = 1'b0;
`ifdef TOP
      apb_pclk = 1'b0;
`endif
    end

    // compare
    for (int k = 0; k < CHAINS; k++) begin
      int even, odd, measured;
      bit pass;

      even = mismatches(k, length[k], 1'b0);
      odd = mismatches(k, length[k], 1'b1);
      measured = (even == 0) ? 0 : (odd == 0) ? 1 : -1;
      pass = measured >= 0 && (parity[k] < 0 || parity[k] == measured);

      if (measured >= 0)
        $display("chain %0d: length %0d, parity %0s (%0s), %0s", k, length[k],
                 measured ? "odd" : "even",
                 parity[k] < 0 ? "measured" : parity[k] == measured ? "as expected" : "expected other",
                 pass ? "PASS" : "FAIL");
      else
        $display("chain %0d: length %0d, %0d of %0d bits wrong, FAIL", k, length[k],
                 (even < odd) ? even : odd, cycles - length[k]);

      // Look for the delay that the chain really has, as a hint.
      if (!pass) begin
        int found;

        found = -1;
        for (int delay = 0; delay <= cycles / 2 && found < 0; delay++)
          if (mismatches(k, delay, 1'b0) == 0 || mismatches(k, delay, 1'b1) == 0)
            found = delay;
        if (found >= 0)
          $display("chain %0d: scan_out follows scan_in at %0d cycles", k, found);
        else
          $display("chain %0d: scan_out follows scan_in at no delay up to %0d cycles", k, cycles / 2);
        failures++;
      end
    end

    if (failures)
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN_SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end
endmodule
