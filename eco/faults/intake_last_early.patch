# deliberate test bug: the intake's last count is 65,406, one round short of 65,407
--- a/build/eco/src/rtl/intake.sv
+++ b/build/eco/src/rtl/intake.sv
@@ -49,7 +49,7 @@
     // The round count runs from 0 to 65,407 and then continues at 128, so it repeats every 65,280 rounds,
     // a multiple of the 68 x 16 rounds of the symbol numbers and of the ring's 128 samples. Codes 0 to 127
     // follow only a converter reset, and the Gray codes of 65,407 and 128 differ in bit 15 alone.
-    localparam logic [15:0] ROUND_LAST   = 16'd65407;
+    localparam logic [15:0] ROUND_LAST   = 16'd65406;
     localparam logic [15:0] ROUND_REPEAT = 16'd128;
 
     assign round_next   = (round_q == ROUND_LAST) ? ROUND_REPEAT : round_q + 16'd1;
