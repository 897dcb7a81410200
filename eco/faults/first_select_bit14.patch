# deliberate test bug: the first count takes off 32,640 when bit 14 of the code is set rather than bit 15
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -47,7 +47,7 @@
 
     assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
     assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
-    assign first_count = seen[15] ? seen - HALF_CYCLE : seen;
+    assign first_count = seen[14] ? seen - HALF_CYCLE : seen;
 
     // steps of one only, so a code caught during a converter reset moves the count by one at most
     // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
