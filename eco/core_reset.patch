diff -ruN base/rtl/intake.sv work/rtl/intake.sv
--- a/rtl/intake.sv	2026-12-26 16:34:02.000000000 +0000
+++ b/rtl/intake.sv	2026-12-26 23:44:24.851321088 +0000
@@ -46,7 +46,13 @@
     logic [15:0] round_next;
     logic [7:0] framing_next;
 
-    assign round_next   = round_q + 16'd1;
+    // The round count runs from 0 to 65,407 and then continues at 128, so it repeats every 65,280 rounds,
+    // a multiple of the 68 x 16 rounds of the symbol numbers and of the ring's 128 samples. Codes 0 to 127
+    // follow only a converter reset, and the Gray codes of 65,407 and 128 differ in bit 15 alone.
+    localparam logic [15:0] ROUND_LAST   = 16'd65407;
+    localparam logic [15:0] ROUND_REPEAT = 16'd128;
+
+    assign round_next   = (round_q == ROUND_LAST) ? ROUND_REPEAT : round_q + 16'd1;
     assign framing_next = framing_q + 8'd1;
 
     always_ff @(posedge clk_adc or negedge adc_rst_sync_n) begin
diff -ruN base/rtl/round_counter.sv work/rtl/round_counter.sv
--- a/rtl/round_counter.sv	2026-12-26 16:34:02.000000000 +0000
+++ b/rtl/round_counter.sv	2026-12-26 23:44:24.851428975 +0000
@@ -29,9 +29,26 @@
         end
     end
 
+    // The converter's count runs from 0 to 65,407 and then continues at 128 (intake). The core's count is
+    // the round number less a multiple of 32,640 rounds (480 symbols of 68 rounds, 255 ring cycles of 128),
+    // so symbol boundaries, symbol numbers modulo 16 and ring words follow from it as from the round number.
+    // The first value is the converter's count, less 32,640 from 32,768 up, so that it lies below 32,768 and
+    // the line scheduler passes over the lost windows from its first base as after a converter reset.
+    localparam logic [15:0] CODE_LAST   = 16'd65407;
+    localparam logic [15:0] CODE_REPEAT = 16'd128;
+    localparam logic [15:0] HALF_CYCLE  = 16'd32640;
+
+    logic [15:0] seen_after;
+    logic [15:0] next_after;
+    logic [15:0] first_count;
+
+    assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
+    assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
+    assign first_count = seen[15] ? seen - HALF_CYCLE : seen;
+
     // steps of one only, so a code caught during a converter reset moves the count by one at most
     // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
-    // the next value is kept in a register, so no increment lies between the count and its compare
+    // the converter's next code is kept in a register, so no increment lies between the code and its compare
     logic        fresh_q;
     logic [15:0] next_q;
 
@@ -49,11 +66,11 @@
                 next_q      <= 16'd1;
             end else if (fresh_q) begin
                 fresh_q     <= 1'b0;
-                round_count <= seen;
-                next_q      <= seen + 16'd1;
+                round_count <= first_count;
+                next_q      <= seen_after;
             end else if (seen == next_q) begin
-                round_count <= next_q;
-                next_q      <= next_q + 16'd1;
+                round_count <= round_count + 16'd1;
+                next_q      <= next_after;
             end
         end
     end
