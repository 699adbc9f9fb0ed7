module fakeram_256x128 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   integer j;

   // a write replaces the word and returns it on rd_out, where the kit's
   // model ORs it into the old word and returns the old one
   always @(posedge clk) begin
      if (ce_in) begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end
         else if (we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= wd_in;
         end
         else begin
            rd_out <= mem[addr_in];
         end
      end
      else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
