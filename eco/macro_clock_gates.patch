Release 1.1: gates on the memory clock pins, each passing only the
edges of its macro's accesses (plan section 5.2). Applied by make to a
copy of rtl/ under build/eco.

--- a/rtl/txc_segment_table.sv
+++ b/rtl/txc_segment_table.sv
@@ -3,7 +3,8 @@
 // ----------------------------------------------------------------------
 
 module txc_segment_table (
-  input  logic        clk,
+  input  logic        read_clk,
+  input  logic        write_clk,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -14,11 +15,11 @@
 
   // whole rows only
   fakeregfile_64x64 u_ram (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/txc_top.sv
+++ b/rtl/txc_top.sv
@@ -133,9 +133,19 @@
   end
 
   // One buffer takes the new line while the other six are read at the same position.
+  // Each buffer's clock passes only the edges of a pixel beat, which all seven take.
   for (genvar b = 0; b < ROW_BUFFERS; b++) begin : gen_row_buffer
+    logic buffer_clk;
+
+    txc_clock_gate u_buffer_gate (
+      .clk         (feeder_clk),
+      .enable      (pixel_valid),
+      .test_enable (scan_en),
+      .gated_clk   (buffer_clk)
+    );
+
     txc_row_buffer u_row_buffer (
-      .clk        (feeder_clk),
+      .clk        (buffer_clk),
       .enable     (pixel_valid),
       .write      (pixel_rotation[b]),
       .address    (pixel_address),
@@ -182,6 +192,7 @@
     txc_top_table_port u_table_port (
       .clk           (clk),
       .gated_clk     (results_clk),
+      .scan_en       (scan_en),
       .reset_n       (reset_n),
       .code_valid    (code_valid[k]),
       .code_value    (code_value[k]),
--- a/rtl/txc_top_table_port.sv
+++ b/rtl/txc_top_table_port.sv
@@ -5,6 +5,7 @@
 module txc_top_table_port (
   input  logic        clk,
   input  logic        gated_clk,
+  input  logic        scan_en,
   input  logic        reset_n,
 
   input  logic        code_valid,
@@ -19,10 +20,28 @@
   logic [63:0] table_word;
   logic        read_valid;
   logic [3:0]  nibble;
+  logic        read_clk;
+  logic        write_clk;
+
+  // Each table clock passes only the edges of its own accesses.
+  txc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (code_valid),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  txc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
 
   // table read straight from the tile's code register
   txc_segment_table u_table (
-    .clk           (clk),
+    .read_clk      (read_clk),
+    .write_clk     (write_clk),
     .read_enable   (code_valid),
     .read_address  (code_value[9:4]),
     .read_data     (table_word),
