An idle stretch at the end of a testbench run (+idle_ns=N), for the activity of the idle power measurement.
It applies to the testbench of revision 2 and of revision 3.

--- a/tb/bme_tb.sv
+++ b/tb/bme_tb.sv
@@ -225,6 +225,8 @@ module bme_tb;
   realtime result_times[$];
   longint last_result_cycle;
   realtime first_result_time;
+  real     idle_ns;
+  realtime idle_from_ns;
   realtime last_result_time;
   int longest_interval;
   int first_seeds_taken;
@@ -2061,6 +2063,13 @@ module bme_tb;
     wait (apb_program_done);
     idle_end_read();
 
+    // Idle activity for power, with every port quiet and core_clk running
+    if ($value$plusargs("idle_ns=%f", idle_ns)) begin
+      idle_from_ns = $realtime;
+      #(idle_ns);
+      $display("idle window %0.0f to %0.0f ns", idle_from_ns, $realtime);
+    end
+
     if (test == "row_reset" && row_case != 3)
       fail("the row boundary cases were not reached");
     if (reference_stream.beats.size() != 0 || current_stream.beats.size() != 0 || seed_stream.beats.size() != 0)
