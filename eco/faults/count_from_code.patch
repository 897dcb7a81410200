# deliberate test bug: a step loads round_count with the converter's count instead of adding one
--- a/build/eco/src/rtl/round_counter.sv
+++ b/build/eco/src/rtl/round_counter.sv
@@ -73,7 +73,7 @@
                 round_count <= first_count;
                 next_q      <= seen_after;
             end else if (seen == next_q) begin
-                round_count <= round_count + 16'd1;
+                round_count <= next_q;
                 next_q      <= next_after;
             end
         end
