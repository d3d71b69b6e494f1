--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -510,7 +510,7 @@
   end
 
   // frame period, counted between frame ticks; a gap of 4,096 cycles or more
-  // is not a period and leaves the last one in place
+  // counts as 4,095
   logic [11:0] period_count;
   logic        period_full;
   logic [11:0] period;
@@ -531,9 +531,7 @@
       period       <= '0;
     end else if (frame_tick) begin
       period_count <= '0;
-      if (!period_full) begin
-        period <= period_count + 12'd1;
-      end
+      period       <= period_full ? 12'hfff : period_count + 12'd1;
     end else begin
       period_count <= period_count + 12'd1;
     end
