# deliberate test bug: the intake repeats its round count at 0 instead of 128, so the codes 0 to 127 come back
--- a/build/eco/src/rtl/intake.sv
+++ b/build/eco/src/rtl/intake.sv
@@ -50,7 +50,7 @@
     // a multiple of the 68 x 16 rounds of the symbol numbers and of the ring's 128 samples. Codes 0 to 127
     // follow only a converter reset, and the Gray codes of 65,407 and 128 differ in bit 15 alone.
     localparam logic [15:0] ROUND_LAST   = 16'd65407;
-    localparam logic [15:0] ROUND_REPEAT = 16'd128;
+    localparam logic [15:0] ROUND_REPEAT = 16'd0;
 
     assign round_next   = (round_q == ROUND_LAST) ? ROUND_REPEAT : round_q + 16'd1;
     assign framing_next = framing_q + 8'd1;
