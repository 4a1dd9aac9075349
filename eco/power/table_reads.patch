Power trial 2 for the grade's sustained-workload goal (plan section 11.3):
a table read is left out when the window's row is the last row read from
that table and no write came since, since the table's output holds that
row. Applied by make to a copy of the maintenance sources for a count of
the table read edges; no release is built from it.
--- a/rtl/txc_top_table_port.sv
+++ b/rtl/txc_top_table_port.sv
@@ -23,10 +23,34 @@
   logic        read_clk;
   logic        write_clk;
 
+  // The table's output holds the last row read until the next read, so a
+  // window whose row is that row, with no write since, needs no read.
+  logic [5:0]  last_row;
+  logic        last_row_held;
+  logic        same_row;
+  logic        read_needed;
+
+  assign same_row    = last_row_held & (code_value[9:4] == last_row);
+  assign read_needed = code_valid & ~same_row;
+
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n || write_enable) begin
+      last_row_held <= 1'b0;
+    end else if (read_needed) begin
+      last_row_held <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (read_needed) begin
+      last_row <= code_value[9:4];
+    end
+  end
+
   // Each table clock passes only the edges of its own accesses.
   txc_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (code_valid),
+    .enable      (read_needed),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
@@ -42,7 +66,7 @@
   txc_segment_table u_table (
     .read_clk      (read_clk),
     .write_clk     (write_clk),
-    .read_enable   (code_valid),
+    .read_enable   (read_needed),
     .read_address  (code_value[9:4]),
     .read_data     (table_word),
     .write_enable  (write_enable),
