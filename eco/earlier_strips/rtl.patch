diff -ruN a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -70,7 +70,8 @@
     assign holds_period[half] = (half_state[half] != Free) & (half_strip[half] == period);
     assign older[half] = half_state[half][1] & (half_strip[half] < period);
     assign shown_match[half] = holds_period[half] & (half_state[half] == Shown);
-    assign full_match[half] = holds_period[half] & (half_state[half] == Full);
+    // the load rise returns every half of the earlier load first, so none of them meets a tick in that cycle
+    assign full_match[half] = holds_period[half] & (half_state[half] == Full) & ~load_rise;
     assign full_good[half] = full_match[half] & half_good[half];
     assign full_bad[half] = full_match[half] & ~half_good[half];
   end
