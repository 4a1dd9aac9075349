Power trial 1 for the grade's sustained-workload goal (plan section 11.3):
a clock gate for each segment-file entry, one for the mean and limit
registers and one for the configuration registers, each passing exactly
the edges that load its registers. Applied by make to a copy of the tile
sources for a trial build; no release is built from it.
--- a/rtl/txc_tile.sv
+++ b/rtl/txc_tile.sv
@@ -269,6 +269,7 @@
   txc_tile_config u_config (
     .clk               (gated_clk),
     .reset             (reset),
+    .test_enable       (scan_en),
     .write             (config_valid),
     .address           (config_address),
     .data              (config_data),
@@ -324,6 +325,7 @@
   txc_tile_segment_file u_segment_file (
     .clk               (gated_clk),
     .reset             (reset),
+    .test_enable       (scan_en),
     .test_load         (window_valid[SEGMENT_STAGE]),
     .test_segment      (segment_in),
     .test_mean         (mean),
--- a/rtl/txc_tile_config.sv
+++ b/rtl/txc_tile_config.sv
@@ -7,6 +7,7 @@
 (
   input  logic                           clk,
   input  logic                           reset,
+  input  logic                           test_enable,
   input  logic                           write,
   input  logic [7:0]                     address,
   input  logic [27:0]                    data,
@@ -15,8 +16,22 @@
   output logic [HOM_EDGES-1:0][14:0]     homogeneity_edges
 );
 
+  // The registers change only in reset and at configuration writes, so
+  // their clock gate passes only those edges.
+  logic config_enable;
+  logic config_clk;
+
+  assign config_enable = reset | write;
+
+  txc_clock_gate u_config_gate (
+    .clk         (clk),
+    .enable      (config_enable),
+    .test_enable (test_enable),
+    .gated_clk   (config_clk)
+  );
+
   // Every edge resets to all ones, so an unconfigured tile gives code 0.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge config_clk) begin
     for (int edge_index = 0; edge_index < VAR_EDGES; edge_index++) begin
       if (reset) begin
         variance_edges[edge_index] <= '1;
@@ -26,7 +41,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge config_clk) begin
     for (int edge_index = 0; edge_index < CON_EDGES; edge_index++) begin
       if (reset) begin
         contrast_edges[edge_index] <= '1;
@@ -36,7 +51,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge config_clk) begin
     for (int edge_index = 0; edge_index < HOM_EDGES; edge_index++) begin
       if (reset) begin
         homogeneity_edges[edge_index] <= '1;
--- a/rtl/txc_tile_segment_file.sv
+++ b/rtl/txc_tile_segment_file.sv
@@ -7,6 +7,7 @@
 (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  test_enable,
   input  logic                  test_load,
   input  logic [3:0]            test_segment,
   output logic [9:0]            test_mean,
@@ -163,23 +164,55 @@
   assign access_select = decode(access_valid, access_segment);
   assign access_read   = access_valid & ~access_write;
 
-  // clear wins over the update
-  always_ff @(posedge clk) begin
-    for (int index = 0; index < SEGMENTS; index++) begin
+  // Each entry has a clock gate of its own, which passes exactly the
+  // edges that load the entry: reset, the update of its segment and its
+  // clear by a statistics read. The mean and limit registers share one
+  // gate, which passes reset and the statistics writes.
+  logic [SEGMENTS-1:0] entry_enable;
+  logic [SEGMENTS-1:0] entry_clk;
+  logic                publish_enable;
+  logic                publish_clk;
+
+  assign entry_enable   = {SEGMENTS{reset}} | update_select[0] | (access_select & {SEGMENTS{access_read}});
+  assign publish_enable = reset | (access_valid & access_write);
+
+  for (genvar index = 0; index < SEGMENTS; index++) begin : gen_entry
+
+    txc_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (entry_enable[index]),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk[index])
+    );
+
+    logic [ENTRY_BITS-1:0] stored;
+
+    // clear wins over the update
+    always_ff @(posedge entry_clk[index]) begin
       if (reset || (access_read && access_select[index])) begin
-        entry[index] <= '0;
+        stored <= '0;
       end else begin
         for (int position = 0; position < ENTRY_BITS; position++) begin
           if (update_select[position / GROUP_BITS][index]) begin
-            entry[index][position] <= update_next[position];
+            stored[position] <= update_next[position];
           end
         end
       end
     end
+
+    assign entry[index] = stored;
+
   end
 
+  txc_clock_gate u_publish_gate (
+    .clk         (clk),
+    .enable      (publish_enable),
+    .test_enable (test_enable),
+    .gated_clk   (publish_clk)
+  );
+
   // publish
-  always_ff @(posedge clk) begin
+  always_ff @(posedge publish_clk) begin
     for (int index = 0; index < SEGMENTS; index++) begin
       if (reset) begin
         mean[index]  <= '0;
