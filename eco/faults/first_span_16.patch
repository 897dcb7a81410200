# deliberate test bug: the first count after a reset is the count less a multiple of 2,048, not of 2,176
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -36,7 +36,7 @@
     // after them, so that the line scheduler passes over at most 34 lost windows of each line.
     localparam logic [15:0] CODE_LAST   = 16'd65407;
     localparam logic [15:0] CODE_REPEAT = 16'd128;
-    localparam logic [8:0]  SPAN_CYCLES = 9'd17;
+    localparam logic [8:0]  SPAN_CYCLES = 9'd16;
 
     logic        fresh_q;
     logic [15:0] next_q;
