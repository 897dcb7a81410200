# deliberate test bug: the next code after a step repeats at 128 one count early, after 65,406
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -46,7 +46,7 @@
     logic [15:0] first_count;
 
     assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
-    assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
+    assign next_after  = (next_q == CODE_LAST - 16'd1) ? CODE_REPEAT : next_q + 16'd1;
     assign first_count = seen[15] ? seen - HALF_CYCLE : seen;
 
     // steps of one only, so a code caught during a converter reset moves the count by one at most
