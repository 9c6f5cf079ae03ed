// Behavioural model of fakeram_256x128

module fakeram_256x128
(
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

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   // Hold bit 0 of the last word at 1 when +sram_fault names this instance, to give memory BIST a failing macro.
   // Without the plusarg the model has no fault.
   reg                      fault;
   string                   fault_name;
   string                   path;
   integer                  k;

   initial
   begin
      fault = 1'b0;
      path = $sformatf("%m");
      if ($value$plusargs("sram_fault=%s", fault_name) && fault_name.len() > 0)
         for (k = 0; k + fault_name.len() <= path.len(); k = k + 1)
            if (path.substr(k, k + fault_name.len() - 1) == fault_name)
               fault = 1'b1;
   end

   always @(posedge clk)
   begin
      if (ce_in === 1'b1)
      begin
         // Spoil the whole array on an unknown write enable or address, so that
         // an X on these pins is never hidden.
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end
         else
         begin
            if (we_in)
               mem[addr_in] <= wd_in;
            if (fault && addr_in == {ADDR_WIDTH{1'b1}})
               rd_out <= mem[addr_in] | {{(BITS-1){1'b0}}, 1'b1};
            else
               rd_out <= mem[addr_in];
         end
      end
      else
      begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
