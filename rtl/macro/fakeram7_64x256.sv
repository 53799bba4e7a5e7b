// Simulation model of the kit's 64x256 SRAM macro (never synthesized)
module fakeram7_64x256 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 256;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            // unknown control corrupts the whole array
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
         end
         // A write replaces the word. The kit's own models OR it into the old
         // contents, which is wrong for a RAM.
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         // read returns the old word
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= 'x;
      end
   end

endmodule
