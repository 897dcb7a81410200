diff -ruN a/model/equalizer.py b/model/equalizer.py
--- a/model/equalizer.py
+++ b/model/equalizer.py
@@ -34,6 +34,24 @@
     return count >= (sample & ~1) + 128
 
 
+def count_at_least(count, bound):
+    """count >= bound as the scheduler compares, modulo 2^16 with a half range of 2^15."""
+    return (count - bound) % COUNT_MODULO < COUNT_MODULO // 2
+
+
+def first_after_restart(offset, count):
+    """Symbol of the first window that the scan keeps after a restart at round_count = count.
+
+    The line starts at k = 0, and windows before the data or overrun are passed over one a pass.
+    """
+    k = 0
+    while True:
+        first = (SYMBOL * k + offset - 27) % COUNT_MODULO
+        if not (k == 0 and offset < 27) and not count_at_least(count, (first & ~1) + 128):
+            return k
+        k += 1
+
+
 def group_oldest(first, group, lanes):
     """Oldest sample that group g reads from the ring."""
     return first if group == 0 else first + lanes * (group + 1)
diff -ruN a/model/intake.py b/model/intake.py
--- a/model/intake.py
+++ b/model/intake.py
@@ -4,6 +4,9 @@
 RINGS = 6
 RING_WORDS = 512
 ROUND_BITS = 16
+ROUND_LAST = 65407
+ROUND_REPEAT = 128
+ROUND_PERIOD = ROUND_LAST + 1 - ROUND_REPEAT
 FRAMING_BITS = 8
 COUNT_BITS = 16
 
@@ -20,6 +23,26 @@
     return value
 
 
+def converter_count(rounds):
+    """The converter's count after that many completed rounds: 0 to 65,407, then on from 128."""
+    if rounds <= ROUND_LAST:
+        return rounds
+    return ROUND_REPEAT + (rounds - ROUND_REPEAT) % ROUND_PERIOD
+
+
+def count_after(count):
+    return ROUND_REPEAT if count == ROUND_LAST else (count + 1) % (1 << ROUND_BITS)
+
+
+# 32 symbols of 68 rounds and 17 ring cycles of 128
+FIRST_SPAN = 2176
+
+
+def first_count(count):
+    """round_count loaded from the converter's count after a reset: the count in its first 128 rounds, then 128 to 2,303."""
+    return count if count < ROUND_REPEAT else ROUND_REPEAT + (count - ROUND_REPEAT) % FIRST_SPAN
+
+
 def ring_location(line, sample):
     """Ring, word and half (0 for bits 15:0, 1 for bits 31:16) that hold a sample."""
     word = 64 * (line % 8) + (sample % 128) // 2
@@ -56,7 +79,7 @@
 
     @property
     def round_gray(self):
-        return gray(self.rounds % (1 << ROUND_BITS))
+        return gray(converter_count(self.rounds))
 
     @property
     def framing_gray(self):
@@ -102,19 +125,24 @@
 
 
 class RoundCount:
-    """Core-side binary copy of the synchronized 16-bit Gray count."""
+    """Core-side count of rounds, stepped once per clk_core cycle with the synchronized Gray code."""
 
     def __init__(self):
         self.value = 0
+        self.next = 1
         self.fresh = True
 
     def step(self, code, adc_reset_seen):
         seen = gray_to_binary(code)
         if adc_reset_seen:
             self.value = 0
+            self.next = 1
+            self.fresh = True
         elif self.fresh:
-            self.value = seen
-        elif seen == (self.value + 1) % (1 << ROUND_BITS):
+            self.value = first_count(seen)
+            self.next = count_after(seen)
+            self.fresh = False
+        elif seen == self.next:
             self.value = (self.value + 1) % (1 << COUNT_BITS)
-        self.fresh = False
+            self.next = count_after(self.next)
         return self.value
diff -ruN a/model/teq_model.py b/model/teq_model.py
--- a/model/teq_model.py
+++ b/model/teq_model.py
@@ -1,5 +1,7 @@
 """Top-level reference of Unukalhai-TEQ, composed from the unit models."""
 
+import sys
+
 import echo
 import equalizer
 import fft
@@ -120,3 +122,41 @@
                 converter.sample(line, sample_of(line, round_number) if line < LINES else 0)
         for line, k, first in scheduler.due(converter.rounds):
             yield line, k, converter.window(line, first)
+
+
+def self_test():
+    """The round count's code, the core's count and the scan after a core reset, over two repeats."""
+    rounds = 2 * intake.ROUND_PERIOD + 512
+    codes = [intake.gray(intake.converter_count(n)) for n in range(rounds)]
+    for n in range(rounds - 1):
+        if bin(codes[n] ^ codes[n + 1]).count("1") != 1:
+            raise AssertionError(f"codes of rounds {n} and {n + 1} differ in more than one bit")
+
+    count = intake.RoundCount()
+    for n in range(rounds):
+        if count.step(codes[n], False) != n % (1 << intake.COUNT_BITS):
+            raise AssertionError(f"round_count {count.value} in round {n} without a reset")
+
+    special = [32767, 32768, 65279, 65280, 65406, 65407, 65408, 65409, 98047, 98048, 130687, 130688]
+    for n in sorted(set(range(0, rounds - 4, 997)) | set(special)):
+        count = intake.RoundCount()
+        start = count.step(codes[n], False)
+        shift = n - start
+        if shift % intake.FIRST_SPAN or not (start < intake.ROUND_REPEAT + intake.FIRST_SPAN) \
+                or (shift and start < intake.ROUND_REPEAT):
+            raise AssertionError(f"round_count {start} loaded in round {n}")
+        for step in range(1, 4):
+            if count.step(codes[n + step], False) != (start + step) % (1 << intake.COUNT_BITS):
+                raise AssertionError(f"round_count {count.value} {step} rounds after a load in round {n}")
+        for line, offset in enumerate(default_offsets()):
+            k = max(equalizer.first_symbol(offset), (n - offset) // equalizer.SYMBOL - 2)
+            while equalizer.overrun(n, equalizer.window_bounds(k, offset)[0]):
+                k += 1
+            kept = equalizer.first_after_restart(offset, start) + shift // equalizer.SYMBOL
+            if kept != k:
+                raise AssertionError(f"line {line} restarts at symbol {kept} after a core reset in round {n}, expected {k}")
+
+
+if __name__ == "__main__" and sys.argv[1:] == ["--self-test"]:
+    self_test()
+    print("model self-test passed")
diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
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
diff -ruN a/rtl/round_counter.sv b/rtl/round_counter.sv
--- a/rtl/round_counter.sv
+++ b/rtl/round_counter.sv
@@ -29,12 +29,33 @@
         end
     end
 
-    // steps of one only, so a code caught during a converter reset moves the count by one at most
-    // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
-    // the next value is kept in a register, so no increment lies between the count and its compare
+    // The converter's count runs from 0 to 65,407 and then continues at 128 (intake). The core's count is
+    // the round number less a multiple of 2,176 rounds (32 symbols of 68 rounds, 17 ring cycles of 128),
+    // modulo 2^16, so symbol boundaries, symbol numbers modulo 16 and ring words follow from it as from
+    // the round number. The first value is the converter's count in its first 128 rounds and 128 to 2,303
+    // after them, so that the line scheduler passes over at most 34 lost windows of each line.
+    localparam logic [15:0] CODE_LAST   = 16'd65407;
+    localparam logic [15:0] CODE_REPEAT = 16'd128;
+    localparam logic [8:0]  SPAN_CYCLES = 9'd17;
+
     logic        fresh_q;
     logic [15:0] next_q;
 
+    logic [15:0] seen_after;
+    logic [15:0] next_after;
+    logic [8:0]  ring_cycle;
+    logic [4:0]  span_cycle;
+    logic [15:0] first_count;
+
+    assign seen_after  = (seen == CODE_LAST) ? CODE_REPEAT : seen + 16'd1;
+    assign next_after  = (next_q == CODE_LAST) ? CODE_REPEAT : next_q + 16'd1;
+    assign ring_cycle  = seen[15:7] - 9'd1;
+    assign span_cycle  = 5'(ring_cycle % SPAN_CYCLES);
+    assign first_count = (seen < CODE_REPEAT) ? seen : {4'd0, span_cycle + 5'd1, seen[6:0]};
+
+    // steps of one only, so a code caught during a converter reset moves the count by one at most
+    // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
+    // the converter's next code is kept in a register, so no increment lies between the code and its compare
     always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
         if (!core_rst_sync_n) begin
             fresh_q           <= 1'b1;
@@ -49,11 +70,11 @@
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
diff -ruN a/tb/sample_source.sv b/tb/sample_source.sv
--- a/tb/sample_source.sv
+++ b/tb/sample_source.sv
@@ -20,6 +20,7 @@
     int wrong_round;
     int wrong_position;
     int wrong_line;
+    int skim_until;
 
     // seen by the test
     int round;
@@ -27,6 +28,9 @@
     int cycle;
     int accepted;
     int refused;
+    int skimmed;
+
+    bit skim_open;
 
     initial begin
         $readmemh("tests/cases/samples.hex", samples);
@@ -39,11 +43,14 @@
         wrong_round = -1;
         wrong_position = -1;
         wrong_line = 0;
+        skim_until = 0;
         round = 0;
         line = 0;
         cycle = 0;
         accepted = 0;
         refused = 0;
+        skimmed = 0;
+        skim_open = 0;
         smp_valid = 0;
         smp_line = 0;
         smp_data = 0;
@@ -57,6 +64,7 @@
         round = 0;
         line = 0;
         cycle = 0;
+        skim_open = 0;
         fast = quick;
         running = 1;
     endtask
@@ -79,6 +87,8 @@
 
     // a round is 128 converter cycles at the line rate, one sample every cycle when fast
     // A pause stops the samples and the round's timing, so the round count stands still.
+    // Below skim_until a round is its line-0 sample and then a line that is never expected, so the
+    // framing error closes the round after two cycles and only line 0 is written.
     always @(posedge clk) begin
         if (smp_valid && smp_ready)
             accepted <= accepted + 1;
@@ -86,7 +96,19 @@
             refused <= refused + 1;
 
         smp_valid <= 0;
-        if (running && !paused && (fast || cycle == (line * 128) / 48)) begin
+        if (running && !paused && (skim_open || (line == 0 && round < skim_until))) begin
+            smp_valid <= 1;
+            if (skim_open) begin
+                smp_line <= 6'd48;
+                smp_data <= 0;
+                round = round + 1;
+                skimmed = skimmed + 1;
+            end else begin
+                smp_line <= 6'd0;
+                smp_data <= sample_of(0, round);
+            end
+            skim_open = !skim_open;
+        end else if (running && !paused && (fast || cycle == (line * 128) / 48)) begin
             if (renumber && line == 0) begin
                 renumber = 0;
                 round = 0;
diff -ruN a/tb/tone_checker.sv b/tb/tone_checker.sv
--- a/tb/tone_checker.sv
+++ b/tb/tone_checker.sv
@@ -25,6 +25,7 @@
 
     // set by the test
     bit allow_skip;
+    int pass_limit;
     int ready_percent;
     longint ready_low_from;
     longint ready_low_until;
@@ -41,6 +42,7 @@
     int checked_tones;
     int mismatches;
     int skipped;
+    int passed_over;
     int last_skipped_line;
     int last_entry;
     int unchecked;
@@ -79,6 +81,7 @@
     initial begin
         trace = $test$plusargs("trace");
         allow_skip = 0;
+        pass_limit = -1;
         ready_percent = 100;
         ready_low_from = -1;
         ready_low_until = -1;
@@ -93,6 +96,7 @@
         checked_tones = 0;
         mismatches = 0;
         skipped = 0;
+        passed_over = 0;
         last_skipped_line = -1;
         unchecked = 0;
         requests = 0;
@@ -161,6 +165,14 @@
         return expected[65 + 65 * entry + (alternative ? 32 : 0) + tone][35:0];
     endfunction
 
+    // entries that may be passed over, those due by pass_limit
+    function automatic bit passable(int from, int to);
+        for (int entry = from; entry < to; entry++)
+            if (entry_due(entry) > pass_limit)
+                return 0;
+        return 1;
+    endfunction
+
     function automatic bit done();
         return position >= entries && current < 0;
     endfunction
@@ -212,6 +224,12 @@
         beyond = 0;
     endtask
 
+    // line-symbols out past the end of a stream have set previous-tone tags that were not followed
+    task automatic forget_tags();
+        for (int line = 0; line < 48; line++)
+            last_partial[line] = 1;
+    endtask
+
     // a line whose weights may have adapted outside the model is no longer compared
     task automatic taint(input int line);
         tainted[line] = 1;
@@ -298,7 +316,7 @@
             mismatches++;
             return;
         end
-        if (found != request_position && !allow_skip) begin
+        if (found != request_position && !allow_skip && !passable(request_position, found)) begin
             $error("transmit request for line %0d passes over line %0d", tx_req_line, entry_line(request_position));
             mismatches++;
         end
@@ -343,9 +361,11 @@
                 current = -1;
                 return;
             end else begin
-                if (found != position && !allow_skip) begin
+                if (found != position && !allow_skip && !passable(position, found)) begin
                     $error("line %0d comes before line %0d symbol %0d", line, entry_line(position), entry_symbol(position));
                     mismatches++;
+                end else if (!allow_skip) begin
+                    passed_over += found - position;
                 end
                 skipped += found - position;
                 last_skipped_line = found > position ? entry_line(found - 1) : last_skipped_line;
diff -ruN a/tb/unukalhai_tb.sv b/tb/unukalhai_tb.sv
--- a/tb/unukalhai_tb.sv
+++ b/tb/unukalhai_tb.sv
@@ -1182,7 +1182,8 @@
         final_counts(0);
     endtask
 
-    // a round count past 1024, then a core reset alone long after the converter's restart
+    // a round count past 1024, then core resets alone long after the converter's restart, up to the second
+    // repeat of its round count
     task automatic run_long();
         int seen;
         int ring_idle;
@@ -1232,6 +1233,155 @@
         wait_stream_done(60_000);
         expect_register(STATUS, 32'h1, 32'h0);
         final_counts(0);
+
+        // phases past the count's repeats
+        // Line-symbols served after the end of the stream have set previous-tone tags that were not followed.
+        write_register(CONTROL, 32'h2);
+        repeat (3000) @(posedge clk_core);
+        u_tones.forget_tags();
+        long_phase("long_count");
+        long_phase("long_wrap");
+        long_phase("long_again");
+        long_phase("long_repeat");
+    endtask
+
+    // stream rounds count from the phase's base
+    int phase_base;
+
+    // line-symbols due by a round out, or one in flight
+    task automatic wait_served(input int round, input bit in_flight, input longint patience);
+        automatic longint deadline = core_cycle + patience;
+        automatic int due = 0;
+        automatic bit served = 0;
+        while (due < u_tones.entries && u_tones.entry_due(due) <= round - phase_base)
+            due++;
+        while (!served && core_cycle < deadline) begin
+            @(posedge clk_core);
+            served = (u_tones.position >= due && u_tones.current < 0)
+                     || (in_flight && u_tones.current >= 0 && u_tones.next_tone > 12);
+        end
+        if (!served)
+            fail($sformatf("line-symbols due by round %0d not out, %0d of %0d", round, u_tones.position, due));
+    endtask
+
+    // core reset alone in a round
+    // The samples pause before the reset and resume after the scan, so the count at the release is the round's.
+    task automatic long_core_reset(input int round, input bit settle);
+        logic [31:0] data;
+        logic [1:0] response;
+        automatic int sample = (round - 20) & ~1;
+        wait (u_samples.round == round && u_samples.line == 2);
+        u_samples.paused = 1;
+        wait_served(round, 1, 20_000);
+        $display("core reset in round %0d with %s", round, u_tones.current >= 0 ? "a line-symbol in flight" : "the output idle");
+        rst_core_n = 0;
+        core_reset_started();
+        u_tones.core_reset_seen(round - phase_base);
+        u_tones.predicted_tx_errors = 0;
+        wait_ns(RESET_NS + 100.0);
+        rst_core_n = 1;
+
+        // ring read right after the release
+        u_axi.read(ring_address(9, sample), data, response);
+        if (response === OKAY ? data !== {samples[48 * ((sample + 1) % 512) + 9], samples[48 * (sample % 512) + 9]} : response !== SLVERR)
+            fail($sformatf("ring read in the first cycle after the core reset in round %0d answered %0d with 0x%08h", round, response, data));
+        if (settle) begin
+            wait_served(round, 0, 60_000);
+        end else begin
+            automatic longint deadline = core_cycle + 30_000;
+            while (u_tones.current < 0 && core_cycle < deadline)
+                @(posedge clk_core);
+            if (u_tones.current < 0)
+                fail($sformatf("no line-symbol out after the core reset in round %0d", round));
+        end
+        expect_register(OVERRUN_COUNT, 32'hffff, 32'h0);
+        u_samples.paused = 0;
+    endtask
+
+    // clk_adc edge of a round at the line rate, with the last sample driven at edge 125
+    localparam int LAST_DRIVE = 125;
+
+    task automatic wait_adc_edge(input int round, input int number);
+        wait (u_samples.round == round + (number > LAST_DRIVE ? 1 : 0) && u_samples.cycle == number && !u_samples.fast);
+        @(posedge clk_adc);
+        #(0.1);
+    endtask
+
+    // core reset alone with the samples running, released slip clk_adc cycles from the drive of line 47
+    // The scan passes over the windows overrun by the decided round. The others that completed before the
+    // release are served again oldest first, and one that is overrun before its turn is reported, so each of
+    // them that does not come out counts one overrun. Every window that completes after the release comes out.
+    task automatic long_running_reset(input int round, input int slip, input int decided);
+        automatic int release_edge = LAST_DRIVE + slip;
+        automatic int requests;
+        automatic longint released;
+        automatic longint latency;
+        wait_adc_edge(round, release_edge - 22);
+        rst_core_n = 0;
+        core_reset_started();
+        u_tones.predicted_tx_errors = 0;
+        wait_adc_edge(round, release_edge);
+        rst_core_n = 1;
+        released = core_cycle;
+        requests = u_tones.requests;
+        u_tones.core_reset_seen(decided - phase_base);
+        u_tones.pass_limit = round - phase_base;
+        u_tones.passed_over = 0;
+
+        // first transmit request within the synchronizers, 34 passes of the scan, a pass to choose and the
+        // 529 cycles to eq_done, since a line-symbol is requested only once it is equalized
+        while (u_tones.requests == requests && core_cycle < released + 4000)
+            @(posedge clk_core);
+        latency = core_cycle - released;
+        $display("core reset in round %0d released %0d clk_adc cycles from its last sample, first request after %0d cycles",
+                 round, slip, latency);
+        if (latency > 16 + 34 * 48 + 48 + 529 + 8)
+            fail($sformatf("first line-symbol %0d cycles after the core reset in round %0d", latency, round));
+
+        wait_served(round + 30, 0, 60_000);
+        expect_register(OVERRUN_COUNT, 32'hffff, 32'(u_tones.passed_over));
+        $display("core reset in round %0d: windows before the release not served again %0d", round, u_tones.passed_over);
+    endtask
+
+    // skim, fill and traffic of a phase
+    // After a reset between the first and the last of a phase the samples resume as soon as line-symbols come
+    // out again, so that the next reset meets one in flight.
+    task automatic long_phase(input string name);
+        int fill;
+        int run_round;
+        int stop_round;
+        int resets;
+        u_tones.load($sformatf("tests/cases/expected_%s.hex", name));
+        phase_base = int'(u_tones.expected[6]);
+        fill = int'(u_tones.expected[7]);
+        run_round = int'(u_tones.expected[8]);
+        stop_round = int'(u_tones.expected[9]);
+        resets = 0;
+        while (resets < 3 && u_tones.expected[10 + resets] != 0)
+            resets++;
+
+        u_samples.fast = 1;
+        u_samples.skim_until = fill;
+        wait_round(fill);
+        line_rate_after_fill(run_round - 8);
+        wait (u_samples.round == run_round && u_samples.line == 16);
+        write_register(CONTROL, 32'h3);
+        expect_register(FRAMING_COUNT, 32'hff, 32'(u_samples.skimmed));
+
+        for (int index = 0; index < resets; index++)
+            long_core_reset(int'(u_tones.expected[10 + index]), index == 0 || index == resets - 1);
+        for (int index = 13; index < 16 && u_tones.expected[index] != 0; index++)
+            long_running_reset(int'(u_tones.expected[index][31:0]), int'(u_tones.expected[index][39:32]) - 16,
+                               int'(u_tones.expected[index][63:40]));
+
+        wait (u_samples.round == stop_round && u_samples.line == 2);
+        u_samples.paused = 1;
+        wait_stream_done(60_000);
+        write_register(CONTROL, 32'h2);
+        final_counts(u_tones.pass_limit >= 0 ? u_tones.passed_over : 0);
+        u_tones.pass_limit = -1;
+        $display("%s: line-symbols checked %0d up to round %0d", name, u_tones.checked_symbols, stop_round);
+        u_samples.paused = 0;
     endtask
 
     task automatic report();
@@ -1264,9 +1414,9 @@
         report();
     end
 
-    // watchdog, in simulated time
+    // watchdog, in simulated time, longer for the skims of the long run
     initial begin
-        #(3_000_000.0);
+        #($test$plusargs("test=long") ? 24_000_000.0 : 3_000_000.0);
         fail("watchdog: the run did not finish");
         report();
     end
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Vector files of the top-level testbench: python3 tests/cases/gen_cases.py"""
+"""Vector files of the top-level testbench: python3 tests/cases/gen_cases.py [folder]"""
 
 import math
 import os
@@ -10,6 +10,7 @@
 sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
 
 import equalizer  # noqa: E402
+import intake  # noqa: E402
 import teq_model  # noqa: E402
 import trainer  # noqa: E402
 
@@ -34,6 +35,36 @@
 LONG_RESET_ROUND = 1061
 LONG_ROUNDS = 1100
 
+# test=long then goes on past two repeats of the converter's round count, in phases with a core reset
+# alone at each listed round. Before a phase the samples skim up to its fill round, one line-0 sample
+# and a framing error a round, then fill fast and reach the line rate before RUN rises.
+LONG_PHASES = [
+    ("long_count", (49000,), 49040),
+    ("long_wrap", (65407, 65408, 65409), 65450),
+    ("long_again", (130660,), 130720),
+]
+LONG_LEAD = 37
+LONG_FILL = 100
+
+# Phases after those with core resets alone whose samples run on through the reset and the scan after
+# it. Each reset is released slip clk_adc cycles after the edge that drives line 47 of its round.
+LONG_RUNNING_PHASES = [
+    ("long_repeat", ((195860, -2), (195967, -5)), 196060),
+]
+ADC_PERIOD = 28.3061
+CORE_PERIOD = 8.5106
+LAST_DRIVE = 125
+
+# cycles from the release to the first load of round_count and to the first scan pass, and the
+# clk_adc and clk_core cycles from the drive of a round's last sample to the new count in the core
+RELEASE_LATENCY = (2, 16)
+TICK_ADC = (1, 2)
+TICK_CORE = (2, 5)
+PASS = 48
+PASS_SLACK = 60
+
+OUT = HERE
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -42,7 +73,7 @@
 
 def write_hex(name, words, width):
     digits = (width + 3) // 4
-    with open(os.path.join(HERE, name), "w") as handle:
+    with open(os.path.join(OUT, name), "w") as handle:
         handle.write(f"// {NOTE}\n")
         for word in words:
             handle.write(f"{word & ((1 << width) - 1):0{digits}x}\n")
@@ -267,7 +298,121 @@
     return faults
 
 
+def ticks_after_release(round_number, slip):
+    """Earliest and latest core cycle, from the release, at which round_count steps for each round after it."""
+    ratio = ADC_PERIOD / CORE_PERIOD
+    span = 128 * ratio
+    early = (LAST_DRIVE + TICK_ADC[0] - (LAST_DRIVE + slip)) * ratio + TICK_CORE[0] - 1
+    late = (LAST_DRIVE + TICK_ADC[1] - (LAST_DRIVE + slip)) * ratio + TICK_CORE[1] + 1
+    return [(round_number + 1 + step, early + step * span, late + step * span) for step in range(8)]
+
+
+def round_span(ticks, round_number, start, end):
+    """Lowest and highest round number that the count can follow over a span of core cycles."""
+    low = max([after for after, early, late in ticks if late < start], default=round_number)
+    high = max([after for after, early, late in ticks if early <= end], default=round_number)
+    return low, high
+
+
+def running_restart(offsets, round_number, slip):
+    """Round by which the scan after a running core reset finds every line's windows overrun, and the shift of its count.
+
+    The load and each pass are placed with the latencies above. Completion and overrun change only
+    on even counts, so a count that may step from an even to an odd value within a span decides as
+    one value; a possible step to an even value where a line is decided fails the phase.
+    """
+    ticks = ticks_after_release(round_number, slip)
+    low, high = round_span(ticks, round_number, RELEASE_LATENCY[0], RELEASE_LATENCY[1] + 2)
+    shifts = {loaded - intake.first_count(intake.converter_count(loaded)) for loaded in range(low, high + 1)}
+    if len(shifts) != 1:
+        raise ValueError(f"the first load after the release in round {round_number} may see either count")
+    shift = shifts.pop()
+    bounds = []
+    for line, offset in enumerate(offsets):
+        k = 0
+        while True:
+            low, high = round_span(ticks, round_number, RELEASE_LATENCY[0] + PASS * k, RELEASE_LATENCY[1] + PASS * k + PASS_SLACK)
+            first = equalizer.window_bounds(k, offset)[0] % equalizer.COUNT_MODULO
+            kept = {not (k == 0 and offset < 27) and not equalizer.count_at_least((now - shift) % equalizer.COUNT_MODULO, (first & ~1) + 128)
+                    for now in (low, high)}
+            if len(kept) != 1:
+                raise ValueError(f"line {line} is decided near a step of the count after the reset in round {round_number}")
+            if kept.pop():
+                break
+            k += 1
+        bound = ((equalizer.SYMBOL * k + offset - 27) & ~1) + 128 + shift
+        bounds.append((bound - 2 * (equalizer.SYMBOL // 2), bound))
+    # one round for all lines: every window overrun by it is passed over, every later one is kept
+    decided = max(lost for lost, kept in bounds)
+    if decided >= min(kept for lost, kept in bounds):
+        raise ValueError(f"lines are decided at different counts after the reset in round {round_number}")
+    return decided, shift
+
+
+def long_phases(data):
+    """Streams of the phases of test=long past the round count's repeats, from one converter."""
+    offsets = teq_model.default_offsets()
+    path = teq_model.LineSymbolPath(data.taps, 12, True, False)
+    path.load_echo(data.weights, data.previous)
+    converter = teq_model.Converter()
+    counts = {}
+    phases = [(name, resets, (), stop) for name, resets, stop in LONG_PHASES]
+    phases += [(name, (), running, stop) for name, running, stop in LONG_RUNNING_PHASES]
+    for name, resets, running, stop in phases:
+        run = ((resets[0] if resets else running[0][0]) - LONG_LEAD) | 1
+        fill = run - LONG_FILL
+        while converter.rounds < fill:
+            converter.sample(0, data.sample_of(0, converter.rounds))
+            converter.sample(LINES, 0)
+
+        windows = []
+        for line, offset in enumerate(offsets):
+            for k in range((run - offset) // equalizer.SYMBOL - 2, stop // equalizer.SYMBOL + 1):
+                if run < equalizer.due_count(k, offset) <= stop:
+                    windows.append((equalizer.due_count(k, offset), line, k))
+        windows.sort()
+        if windows[-1][0] != stop:
+            raise ValueError(f"{name}: no window due in round {stop}, so a count one round late would pass")
+        base_symbol = 16 * (min(k for _, _, k in windows) // 16)
+
+        stream = Stream(offsets, True, False, 12)
+        pending = list(windows)
+        while converter.rounds < stop:
+            for line in range(LINES):
+                converter.sample(line, data.sample_of(line, converter.rounds))
+            while pending and pending[0][0] <= converter.rounds:
+                _, line, k = pending.pop(0)
+                first = equalizer.window_bounds(k, offsets[line])[0]
+                window = converter.window(line, first)
+                if first < fill or window is None:
+                    raise ValueError(f"{name}: window of line {line} symbol {k} holds samples before the fill")
+                primary, alternative = path.variants(line, k, window, data.transmit_of(line, k), data.transmit_of(line, k - 1))
+                stream.add(line, k - base_symbol, False, primary, alternative)
+
+        # the first window that the core keeps after each reset, through its own count, is the
+        # one that the bench expects: the first not overrun by the round number
+        for reset in resets:
+            core = intake.RoundCount()
+            start = core.step(intake.gray(intake.converter_count(reset)), False)
+            for line, offset in enumerate(offsets):
+                kept = equalizer.first_after_restart(offset, start) + (reset - start) // equalizer.SYMBOL
+                expected = min(k for due, at, k in windows if at == line and due + 32 > reset)
+                if kept != expected:
+                    raise ValueError(f"{name}: line {line} restarts at symbol {kept} after the reset in round {reset}")
+
+        extra = [equalizer.SYMBOL * base_symbol, fill, run, stop] + list(resets) + [0] * (3 - len(resets))
+        for reset, slip in running:
+            decided, shift = running_restart(offsets, reset, slip)
+            print(f"{name}: running reset in round {reset}, slip {slip}: shift {shift}, windows overrun at round {decided}")
+            extra.append(reset | (slip + 16) << 32 | decided << 40)
+        counts[name] = stream.write(f"expected_{name}.hex", extra)
+    return counts
+
+
 def main():
+    global OUT
+    if len(sys.argv) > 1:
+        OUT = sys.argv[1]
     data = Data()
     data.write()
     defaults = teq_model.default_offsets()
@@ -304,6 +449,7 @@
     build(data, stream, [(LONG_ROUNDS, None)])
     stream.entries = [entry for entry in stream.entries if equalizer.due_count(entry[1], defaults[entry[0]]) > LONG_RUN_ROUND]
     counts["long"] = stream.write("expected_long.hex", [LONG_RUN_ROUND, LONG_RESET_ROUND])
+    counts.update(long_phases(data))
 
     faults = {1: [(10, None)], 2: [(30, 50)]}
     stream = Stream(defaults, True, False, 12)
