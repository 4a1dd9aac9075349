Maintenance releases 1.1.1, 1.2.1 and 1.3.1: testbench run reset_result. A
status word, the statistics header, the last statistics word and the last
pixel result of a line are each due at the result pins in the cycle after
rst_n falls, and all four result fields are checked in every cycle of the
reset (interface specification sections 6.1 and 7). Applied by make after
result_fields.patch.
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -1409,6 +1409,97 @@
       wait_quiet();
     endtask
 
+    // cycles from SWATH_END to the statistics header and last word
+    localparam int HEADER_DELAY    = 21;
+    localparam int LAST_WORD_DELAY = 1365;
+
+    // Result pins in a cycle of a reset with rst_n low from cycle first. A
+    // word due in cycle first still leaves, and res_valid is low after it.
+    function void check_reset_fields(string name, longint first);
+      if ($isunknown({res_valid, res_pkt, res_last, res_data})) begin
+        fail($sformatf("%s: unknown result pins valid %b pkt %b last %b data %h, rst_n low from cycle %0d",
+                       name, res_valid, res_pkt, res_last, res_data, first));
+      end else if (!res_valid && (res_pkt || res_last || res_data != '0)) begin
+        fail($sformatf("%s: res_valid 0 with res_pkt %b res_last %b res_data %s, rst_n low from cycle %0d",
+                       name, res_pkt, res_last, word_text(res_data), first));
+      end else if (res_valid && cycle > first) begin
+        fail($sformatf("%s: res_valid 1, rst_n low from cycle %0d", name, first));
+      end
+    endfunction
+
+    // rst_n low for RESET_MIN cycles from the next cycle, with the result
+    // fields checked in each of them and in the two cycles after
+    task reset_fields(string name);
+      beat_t  beat;
+      longint first;
+      first = cycle + 1;
+      $display("bench: %s: rst_n low in cycles %0d to %0d", name, first, first + RESET_MIN - 1);
+      for (int i = 0; i < RESET_MIN + 2; i++) begin
+        beat       = idle_beat();
+        beat.reset = (i < RESET_MIN);
+        send(beat);
+        check_reset_fields(name, first);
+      end
+    endtask
+
+    // a word due at the result pins in the cycle after rst_n falls
+    task run_reset_result();
+      longint end_cycle;
+      bit     found;
+
+      // status word, then one due in the cycle in which rst_n falls
+      idle(20);
+      status();
+      if (!model.status_pending || model.status_from != cycle + 2 || model.results.size() != 0) begin
+        fail("status word not due in the cycle after rst_n falls");
+      end
+      reset_fields("status word");
+      check_status(0, 0, 0);
+      idle(5);
+      status();
+      idle(1);
+      reset_fields("status word in the cycle in which rst_n falls");
+      check_status(0, 0, 0);
+
+      // statistics header
+      swath(0);
+      end_cycle = cycle;
+      while (cycle < end_cycle + HEADER_DELAY - 2) send(idle_beat());
+      if (stats_open || !model.stats_pending) fail("statistics header not due in the cycle after rst_n falls");
+      reset_fields("statistics header");
+      check_status(0, 0, 0);
+
+      // last word of the statistics packet
+      swath(0);
+      end_cycle = cycle;
+      while (cycle < end_cycle + LAST_WORD_DELAY - 2) send(idle_beat());
+      if (!stats_open) fail("last statistics word not due in the cycle after rst_n falls");
+      reset_fields("last statistics word");
+      check_status(0, 0, 0);
+
+      // last pixel result of the seventh line, with the eighth behind it
+      random_tables();
+      texture_edges(8'hFF, 0);
+      pattern   = PATTERN_TEXTURE;
+      diff_mode = DIFF_RANDOM;
+      swath_start();
+      send_lines(WINDOW);
+      for (int x = 0; x < LATENCY - 2; x++) send_pixel(WINDOW, x);
+      found = 1'b0;
+      foreach (model.results[i]) begin
+        if (model.results[i].last && model.results[i].beat_cycle + LATENCY == cycle + 2) found = 1'b1;
+      end
+      if (!found) fail("last pixel result of a line not due in the cycle after rst_n falls");
+      reset_fields("last pixel result of a line");
+      check_status(0, 0, 0);
+
+      // traffic after the reset
+      texture_edges(8'hFF, 0);
+      swath(7);
+      wait_quiet();
+      check_status(0, 0, 0);
+    endtask
+
     // Swath that must leave at least sumsq_floor, and one window, in segment
     // sweep_segment(k, v) of every tile k, for every bin v or for one bin.
     task covered_swath(int lines, int bin, longint sumsq_floor);
@@ -1640,6 +1731,7 @@
         "packets":      run_packets();
         "statistics":   run_statistics();
         "reset":        run_reset();
+        "reset_result": run_reset_result();
         "idle":         run_idle();
         "segments":     run_segments();
         "random":       run_random();
