# deliberate test bug: the next code after a step repeats at 128 one count early, after 65,406
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -48,7 +48,7 @@
     logic [15:0] first_count;
 
     assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
-    assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
+    assign next_after  = (next_q == CODE_LAST - 16'd1) ? CODE_REPEAT : next_q + 16'd1;
     assign ring_cycle  = seen[15:7] - 9'd1;
     assign span_cycle  = 5'(ring_cycle % SPAN_CYCLES);
     assign first_count = (seen < CODE_REPEAT) ? seen : {4'd0, span_cycle + 5'd1, seen[6:0]};
