deliberate test bug: a deliberate test fault, never to be applied to the design.
A window SRAM compares only the column-group bits of a read address with its last read, so a read of
another row in the same column group keeps the word of the old row. The bench must fail on it.

--- a/build/rev3/rtl/bme_sram_128x64.sv
+++ b/build/rev3/rtl/bme_sram_128x64.sv
@@ -20,7 +20,7 @@
 
   // A read of the word that the port already holds is left out. The macro keeps its read data until its
   // next read, and any write may change the held word, so a write forgets it.
-  assign rd_new = rd_en & ~(last_valid & last_addr == rd_addr);
+  assign rd_new = rd_en & ~(last_valid & last_addr[1:0] == rd_addr[1:0]);
 
   always_ff @(posedge rd_clk) begin
     last_addr <= rd_addr;
