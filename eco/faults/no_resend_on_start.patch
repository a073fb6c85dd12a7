deliberate test bug: the core sends no status word when it starts holding work, only when it stops
--- a/build/rev2/rtl/bme_block_ctx.sv
+++ b/build/rev2/rtl/bme_block_ctx.sv
@@ -152,7 +152,7 @@
     if (rst)
       status_dirty <= 1'b1;
     else
-      status_dirty <= res_done | apb_in_reset_q & ~apb_in_reset | busy ^ busy_seen | status_dirty & ~raise;
+      status_dirty <= res_done | apb_in_reset_q & ~apb_in_reset | busy_seen & ~busy | status_dirty & ~raise;
   end
 
   always_ff @(posedge clk) begin
