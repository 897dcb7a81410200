# deliberate test bug: the first count after a reset lies one ring cycle low, 0 to 2,175, so it sits 128 rounds off the symbol frame
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -51,7 +51,7 @@
     assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
     assign ring_cycle  = seen[15:7] - 9'd1;
     assign span_cycle  = 5'(ring_cycle % SPAN_CYCLES);
-    assign first_count = (seen < CODE_REPEAT) ? seen : {4'd0, span_cycle + 5'd1, seen[6:0]};
+    assign first_count = (seen < CODE_REPEAT) ? seen : {4'd0, span_cycle, seen[6:0]};
 
     // steps of one only, so a code caught during a converter reset moves the count by one at most
     // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
