# deliberate test bug: the first count after a reset takes off 32,768 instead of 32,640
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -36,7 +36,7 @@
     // the line scheduler passes over the lost windows from its first base as after a converter reset.
     localparam logic [15:0] CODE_LAST   = 16'd65407;
     localparam logic [15:0] CODE_REPEAT = 16'd128;
-    localparam logic [15:0] HALF_CYCLE  = 16'd32640;
+    localparam logic [15:0] HALF_CYCLE  = 16'd32768;
 
     logic        fresh_q;
     logic [15:0] next_q;
