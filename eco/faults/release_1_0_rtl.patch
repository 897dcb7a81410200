# deliberate test bug: release 1.0's intake and round counter, whose core reset after round 32,768 loses the symbol frame
--- a/build/eco/src/rtl/intake.sv
+++ b/build/eco/src/rtl/intake.sv
@@ -46,13 +46,7 @@
     logic [15:0] round_next;
     logic [7:0] framing_next;
 
-    // The round count runs from 0 to 65,407 and then continues at 128, so it repeats every 65,280 rounds,
-    // a multiple of the 68 x 16 rounds of the symbol numbers and of the ring's 128 samples. Codes 0 to 127
-    // follow only a converter reset, and the Gray codes of 65,407 and 128 differ in bit 15 alone.
-    localparam logic [15:0] ROUND_LAST   = 16'd65407;
-    localparam logic [15:0] ROUND_REPEAT = 16'd128;
-
-    assign round_next   = (round_q == ROUND_LAST) ? ROUND_REPEAT : round_q + 16'd1;
+    assign round_next   = round_q + 16'd1;
     assign framing_next = framing_q + 8'd1;
 
     always_ff @(posedge clk_adc or negedge adc_rst_sync_n) begin
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -29,33 +29,12 @@
         end
     end
 
-    // The converter's count runs from 0 to 65,407 and then continues at 128 (intake). The core's count is
-    // the round number less a multiple of 2,176 rounds (32 symbols of 68 rounds, 17 ring cycles of 128),
-    // modulo 2^16, so symbol boundaries, symbol numbers modulo 16 and ring words follow from it as from
-    // the round number. The first value is the converter's count in its first 128 rounds and 128 to 2,303
-    // after them, so that the line scheduler passes over at most 34 lost windows of each line.
-    localparam logic [15:0] CODE_LAST   = 16'd65407;
-    localparam logic [15:0] CODE_REPEAT = 16'd128;
-    localparam logic [8:0]  SPAN_CYCLES = 9'd17;
-
+    // steps of one only, so a code caught during a converter reset moves the count by one at most
+    // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
+    // the next value is kept in a register, so no increment lies between the count and its compare
     logic        fresh_q;
     logic [15:0] next_q;
 
-    logic [15:0] seen_after;
-    logic [15:0] next_after;
-    logic [8:0]  ring_cycle;
-    logic [4:0]  span_cycle;
-    logic [15:0] first_count;
-
-    assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
-    assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
-    assign ring_cycle  = seen[15:7] - 9'd1;
-    assign span_cycle  = 5'(ring_cycle % SPAN_CYCLES);
-    assign first_count = (seen < CODE_REPEAT) ? seen : {4'd0, span_cycle + 5'd1, seen[6:0]};
-
-    // steps of one only, so a code caught during a converter reset moves the count by one at most
-    // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
-    // the converter's next code is kept in a register, so no increment lies between the code and its compare
     always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
         if (!core_rst_sync_n) begin
             fresh_q           <= 1'b1;
@@ -70,11 +49,11 @@
                 next_q      <= 16'd1;
             end else if (fresh_q) begin
                 fresh_q     <= 1'b0;
-                round_count <= first_count;
-                next_q      <= seen_after;
+                round_count <= seen;
+                next_q      <= seen + 16'd1;
             end else if (seen == next_q) begin
-                round_count <= round_count + 16'd1;
-                next_q      <= next_after;
+                round_count <= next_q;
+                next_q      <= next_q + 16'd1;
             end
         end
     end
