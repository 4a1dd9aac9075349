Maintenance releases 1.1.1, 1.2.1 and 1.3.1: the workload run prints its
power window (FIGURE workload_start_ns and workload_end_ns), which holds
lines 7 to 12 of the second swath at full rate, and fails where a cycle of
the window carries no pixel beat. Applied by make after the released
patches.
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -883,11 +883,24 @@
     // Runs
     // ====================================================================
 
-    // sustained workload, three swaths of twelve lines
+    // Sustained workload, three swaths of twelve lines. The power window
+    // lies in the second swath, the first whose flags are tested against
+    // limits published from a whole swath. It opens in the cycle in which
+    // the result of the first beat of line 7 is due at the result pins, so
+    // that no earlier line or packet is left in the pipeline, and closes
+    // with the last beat of line 12, ahead of SWATH_END.
     task run_workload();
       real    rate;
       real    best;
       longint beats;
+      longint window_first;
+      longint window_last;
+      longint window_beats;
+      longint window_codes;
+      longint window_results;
+      longint results_before;
+      real    window_start_ns;
+      real    window_end_ns;
       junk_fields = 1'b0;
       random_tables();
       texture_edges(8'hFF, 0);
@@ -895,12 +908,40 @@
       diff_mode = DIFF_RANDOM;
       idle(30);
       best = 0.0;
+
+      window_first    = -1;
+      window_last     = -1;
+      window_beats    = 0;
+      window_codes    = 0;
+      window_results  = 0;
+      window_start_ns = 0.0;
+      window_end_ns   = 0.0;
       for (int s = 0; s < 3; s++) begin
         swath_start();
         stretch_first   = cycle + 1;
         stretch_last    = cycle + 12 * LINE_PIXELS;
         stretch_matched = 0;
-        send_lines(12);
+        for (int y = 0; y < 12; y++) begin
+          for (int x = 0; x < LINE_PIXELS; x++) begin
+            results_before = pixel_results;
+            send_pixel(y, x);
+
+            // power window
+            if (s != 1) continue;
+            if (y == WINDOW - 1 && x == 0) window_first = cycle + LATENCY;
+            if (window_first < 0 || cycle < window_first) continue;
+            if (cycle == window_first) window_start_ns = $realtime - period_ns / 2.0;
+            window_last   = cycle;
+            window_end_ns = $realtime + period_ns / 2.0;
+            if (model.beat_cycle == cycle && model.beat_pixel) window_beats++;
+            if (model.beat_cycle == cycle && model.beat_window) begin
+              window_codes++;
+            end else if (x >= WINDOW - 1) begin
+              fail($sformatf("workload window: beat of line %0d position %0d completes no window", y, x));
+            end
+            if (pixel_results != results_before) window_results++;
+          end
+        end
         stretch_last = cycle;
         swath_end();
         hand_lines_valid = 1'b1;
@@ -912,9 +953,20 @@
         if (s == 0 || rate < best) best = rate;
         $display("bench: workload swath %0d used %0d segments", s, segments_used());
       end
+
+      // a pixel beat in every cycle of the window
+      if (window_first < 0 || window_beats != window_last - window_first + 1) begin
+        fail($sformatf("workload window: %0d pixel beats in cycles %0d to %0d",
+                       window_beats, window_first, window_last));
+      end
+      $display("bench: workload window cycles %0d to %0d: %0d pixel beats, %0d windows completed, %0d pixel results",
+               window_first, window_last, window_beats, window_codes, window_results);
+
       $display("FIGURE pixels_per_cycle %0.3f", best);
       $display("FIGURE latency_cycles %0d", latency_seen);
       $display("FIGURE turnaround_cycles %0d", turnaround_max_seen);
+      $display("FIGURE workload_start_ns %0.3f", window_start_ns);
+      $display("FIGURE workload_end_ns %0.3f", window_end_ns);
       idle(40);
     endtask
 
