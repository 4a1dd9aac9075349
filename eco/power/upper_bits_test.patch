Release 1.2.1: testbench run upper_bits. Flat windows, with every variance
and contrast edge at 0, go to one segment of each tile with difference
-256, entries 0 to 7 in one swath and entries 8 to 15 in the next, so that
the count of every segment-file entry passes bit 14 and its sumsq bit 30.
No other run takes an entry that far, so the tile's mutant check left
faults in those bits uncaught (run R21). A configuration write to another
register between the two swaths reads each edge after both an odd and an
even number of such writes, because a fault in an edge register's hold
path flips its bit at every one of them. Applied by make with the other
patches of eco/power.
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -1624,6 +1624,85 @@
       wait_quiet();
     endtask
 
+    // Flat windows (V = 0, C = 0) with every variance and contrast edge at
+    // 0 take code UPPER_CODE. Tile k's table sends that code to segment
+    // first + k and every other code eight segments on, so an edge bit that
+    // does not read back as written moves the window to another segment.
+    localparam int     UPPER_CODE  = (VAR_EDGES << 6) | (CON_EDGES << 3);
+    localparam longint UPPER_SUMSQ = 64'd1 << 30;
+
+    function int upper_segment(int first, int k);
+      return (first + k) % SEGMENTS;
+    endfunction
+
+    task upper_tables(int first);
+      int          segment;
+      logic [63:0] row;
+      for (int k = 0; k < TAPS; k++) begin
+        segment = upper_segment(first, k);
+        for (int r = 0; r < 64; r++) begin
+          row = fill_row((segment + 8) % SEGMENTS);
+          if (r == UPPER_CODE >> 4) row[4 * (UPPER_CODE & 15) +: 4] = 4'(segment);
+          table_write(8'(1 << k), r, row);
+        end
+      end
+    endtask
+
+    // Swath of flat windows with difference -256, a window in every cycle
+    // of each line past the sixth, and enough lines to take the sumsq of
+    // segment upper_segment(first, k) of every tile k past UPPER_SUMSQ.
+    // The model's figures of those segments are checked by hand.
+    task upper_swath(int first);
+      int     lines;
+      longint windows;
+      int     segment;
+      diff_mode  = DIFF_FIXED;
+      diff_value = -256;
+      lines      = WINDOW - 1 + int'((UPPER_SUMSQ / (256 * 256) + LINE_PIXELS - WINDOW) / (LINE_PIXELS - WINDOW + 1));
+      windows    = longint'(lines - (WINDOW - 1)) * (LINE_PIXELS - WINDOW + 1);
+      swath_start();
+      send_lines(lines);
+      for (int k = 0; k < TAPS; k++) begin
+        segment = upper_segment(first, k);
+        if (model.seg_count[k][segment] != windows || model.seg_sum[k][segment] != -256 * windows
+            || model.seg_sumsq[k][segment] != 256 * 256 * windows) begin
+          fail($sformatf("model tile %0d segment %0d: count %0d sum %0d sumsq %0d, by hand %0d %0d %0d",
+                         k, segment, model.seg_count[k][segment], model.seg_sum[k][segment],
+                         model.seg_sumsq[k][segment], windows, -256 * windows, 256 * 256 * windows));
+        end
+      end
+      hand_checks++;
+      $display("bench: swath of %0d lines left segments %0d to %0d with count %0d and sumsq %0d",
+               lines, upper_segment(first, 0), upper_segment(first, TAPS - 1), windows,
+               256 * 256 * windows);
+      swath_end();
+      hand_lines_valid = 1'b1;
+      hand_lines       = lines;
+    endtask
+
+    // Upper count, sum and sumsq bits of every segment-file entry, and
+    // every variance and contrast edge bit. Tile k takes entry k in the
+    // first swath and entry k + 8 in the second, past bit 14 of the count
+    // and bit 30 of the sumsq. One more configuration write between the
+    // swaths means that each edge is read after both an odd and an even
+    // number of writes to other registers.
+    task run_upper_bits();
+      pattern = PATTERN_FLAT;
+      for (int i = 0; i < VAR_EDGES; i++) cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i), 32'd0);
+      for (int i = 0; i < CON_EDGES; i++) cfg_write(8'hFF, ADDR_CON_EDGE + 8'(i), 32'd0);
+
+      // entries 0 to 7
+      upper_tables(0);
+      upper_swath(0);
+      wait_quiet();
+
+      // entries 8 to 15, after one more write
+      cfg_write(8'hFF, ADDR_HOM_EDGE, 32'h7FFF);
+      upper_tables(8);
+      upper_swath(8);
+      wait_quiet();
+    endtask
+
     // configuration, one swath, then exactly 10,000 idle cycles
     task run_idle();
       real start_ns;
@@ -1785,6 +1864,7 @@
         "reset":        run_reset();
         "reset_result": run_reset_result();
         "idle":         run_idle();
+        "upper_bits":   run_upper_bits();
         "segments":     run_segments();
         "random":       run_random();
         "status_gap":   run_status_gap();
