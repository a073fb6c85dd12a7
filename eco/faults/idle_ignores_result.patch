deliberate test bug: IDLE leaves out a result that is offered or queued at the result port
--- a/build/rev2/rtl/bme.sv
+++ b/build/rev2/rtl/bme.sv
@@ -186,7 +186,7 @@
   logic [1:0]   res_count;
   logic         core_busy;
 
-  assign core_busy = fill_busy | cur_busy | seed_busy | pass_busy | (|res_count);
+  assign core_busy = fill_busy | cur_busy | seed_busy | pass_busy;
 
   bme_seeder u_seeder (
     .clk             (core_clk),
