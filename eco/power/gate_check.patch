Power trials 1 and 2: the gate check of plan sections 5.2 and 5.5 follows
the gates that the trials add inside each tile (an entry gate for each
segment, the mean and limit gate and the configuration gate) and the
table read rule of trial 2, by which a read is left out where the table's
output holds the window's row. Applied by make with the trial patches.
--- a/tests/gating/txc_gate_check.sv
+++ b/tests/gating/txc_gate_check.sv
@@ -126,7 +126,7 @@
   input logic tap_valid
 );
 
-  localparam int     GATES   = 3 + TAPS + ROW_BUFFERS + 2 * TAPS;
+  localparam int     GATES   = 3 + TAPS + ROW_BUFFERS + 2 * TAPS + TAPS * (SEGMENTS + 2);
   localparam int     HISTORY = 32;
   localparam longint NEVER   = 64'sh7FFF_FFFF_FFFF_FFFF;
 
@@ -137,6 +137,9 @@
   localparam int FIRST_BUFFER      = FIRST_TILE + TAPS;
   localparam int FIRST_TABLE_READ  = FIRST_BUFFER + ROW_BUFFERS;
   localparam int FIRST_TABLE_WRITE = FIRST_TABLE_READ + TAPS;
+  localparam int FIRST_CONFIG      = FIRST_TABLE_WRITE + TAPS;
+  localparam int FIRST_PUBLISH     = FIRST_CONFIG + TAPS;
+  localparam int FIRST_ENTRY       = FIRST_PUBLISH + TAPS;
 
   // edges passed after a beat, counted from its cycle at the tap pins
   localparam int FEEDER_FIRST = 2;
@@ -153,6 +156,10 @@
   localparam int TABLE_READ_EDGE  = 12;
   localparam int TABLE_WRITE_EDGE = 3;
 
+  // gates inside a tile, one edge for each load of their registers
+  localparam int CONFIG_LOAD_EDGE = 4;
+  localparam int ENTRY_LOAD_EDGE  = 17;
+
   // windows after SWATH_END, STATUS and reset, from the edges that end them
   localparam int TURNAROUND_FIRST = 3;
   localparam int TURNAROUND_LAST  = 2;
@@ -183,6 +190,11 @@
     for (int k = 0; k < TAPS; k++) begin
       gate_instance[FIRST_TABLE_READ + k]  = $sformatf("gen_table_port[%0d].u_table_port.u_read_gate.u_icg", k);
       gate_instance[FIRST_TABLE_WRITE + k] = $sformatf("gen_table_port[%0d].u_table_port.u_write_gate.u_icg", k);
+      gate_instance[FIRST_CONFIG + k]      = $sformatf("u_tile%0d.u_config.u_config_gate.u_icg", k);
+      gate_instance[FIRST_PUBLISH + k]     = $sformatf("u_tile%0d.u_segment_file.u_publish_gate.u_icg", k);
+      for (int s = 0; s < SEGMENTS; s++) begin
+        gate_instance[FIRST_ENTRY + SEGMENTS * k + s] = $sformatf("u_tile%0d.u_segment_file.gen_entry[%0d].u_entry_gate.u_icg", k, s);
+      end
     end
   end
 
@@ -193,7 +205,10 @@
     if (gate < FIRST_BUFFER) return $sformatf("tile %0d gate", gate - FIRST_TILE);
     if (gate < FIRST_TABLE_READ) return $sformatf("row buffer %0d gate", gate - FIRST_BUFFER);
     if (gate < FIRST_TABLE_WRITE) return $sformatf("table %0d read gate", gate - FIRST_TABLE_READ);
-    return $sformatf("table %0d write gate", gate - FIRST_TABLE_WRITE);
+    if (gate < FIRST_CONFIG) return $sformatf("table %0d write gate", gate - FIRST_TABLE_WRITE);
+    if (gate < FIRST_PUBLISH) return $sformatf("tile %0d configuration gate", gate - FIRST_CONFIG);
+    if (gate < FIRST_ENTRY) return $sformatf("tile %0d mean and limit gate", gate - FIRST_PUBLISH);
+    return $sformatf("tile %0d entry %0d gate", (gate - FIRST_ENTRY) / SEGMENTS, (gate - FIRST_ENTRY) % SEGMENTS);
   endfunction
 
   // ====================================================================
@@ -206,6 +221,15 @@
   logic [7:0]  beat_config [HISTORY];
   bit          beat_window [HISTORY];
   logic [7:0]  beat_table  [HISTORY];
+  logic [5:0]  beat_row    [HISTORY][TAPS];
+  logic [3:0]  beat_entry  [HISTORY][TAPS];
+
+  // The last row that each table read, and whether its output still holds
+  // it: a write to the table, also at an edge with a read, ends that, and
+  // so does a reset. No window reaches a table in the reset's quiet edges,
+  // so none holds a row after them.
+  logic [5:0]  table_row_held [TAPS];
+  bit          table_held     [TAPS];
 
   longint edge_number      = 0;
   longint quiet_until      = 0;
@@ -326,6 +350,15 @@
     beat_config[slot] = txc_tb.bench.model.beat_config;
     beat_window[slot] = txc_tb.bench.model.beat_window;
 
+    // A window's table row is the top six bits of its code, and the entry
+    // that it updates is its segment, which the model's result word holds.
+    if (beat_window[slot]) begin
+      for (int k = 0; k < TAPS; k++) begin
+        beat_row[slot][k]   = 6'(txc_tb.bench.model.last_window[k].code >> 4);
+        beat_entry[slot][k] = txc_tb.bench.model.results[$].data[5 * k +: 4];
+      end
+    end
+
     // The model keeps no mask of a table packet. Every row that an
     // accepted TABLE_WRITE loads takes the beat's cycle in table_cycle,
     // so the tiles of the mask are those with a row of this cycle.
@@ -388,6 +421,29 @@
     return known(cycle) && beat_table[cycle % HISTORY][k];
   endfunction
 
+  function automatic bit entry_at(int k, int s, longint cycle);
+    return window_at(cycle) && beat_entry[cycle % HISTORY][k] == 4'(s);
+  endfunction
+
+  // A window's table read is needed unless the table's output holds its
+  // row; the read or a write at this edge then sets what the output holds.
+  function automatic bit table_read_needed(int k, longint e, bit quiet);
+    bit         needed;
+    logic [5:0] row;
+    needed = window_at(e - TABLE_READ_EDGE) && !quiet;
+    if (needed) begin
+      row    = beat_row[(e - TABLE_READ_EDGE) % HISTORY][k];
+      needed = !(table_held[k] && table_row_held[k] == row);
+      table_row_held[k] = row;
+    end
+    if (quiet || table_at(k, e - TABLE_WRITE_EDGE)) begin
+      table_held[k] = 1'b0;
+    end else if (window_at(e - TABLE_READ_EDGE)) begin
+      table_held[k] = 1'b1;
+    end
+    return needed;
+  endfunction
+
   function automatic bit in_window(longint point, longint first, longint last);
     return first != NEVER && point >= first && point <= last;
   endfunction
@@ -423,12 +479,26 @@
       free[FIRST_BUFFER + b]   = 1'b0;
     end
     for (int k = 0; k < TAPS; k++) begin
-      needed[FIRST_TABLE_READ + k]  = window_at(e - TABLE_READ_EDGE);
+      needed[FIRST_TABLE_READ + k]  = table_read_needed(k, e, quiet);
       needed[FIRST_TABLE_WRITE + k] = table_at(k, e - TABLE_WRITE_EDGE);
       free[FIRST_TABLE_READ + k]    = 1'b0;
       free[FIRST_TABLE_WRITE + k]   = 1'b0;
     end
 
+    // Inside a tile, the configuration registers load only at writes, and
+    // the statistics engine's reads and writes of the segment files fall
+    // in the tiles' free window of the turnaround.
+    for (int k = 0; k < TAPS; k++) begin
+      needed[FIRST_CONFIG + k]  = any_config(k, e - CONFIG_LOAD_EDGE, e - CONFIG_LOAD_EDGE);
+      free[FIRST_CONFIG + k]    = 1'b0;
+      needed[FIRST_PUBLISH + k] = 1'b0;
+      free[FIRST_PUBLISH + k]   = in_window(e, tile_free_from, tile_free_to);
+      for (int s = 0; s < SEGMENTS; s++) begin
+        needed[FIRST_ENTRY + SEGMENTS * k + s] = entry_at(k, s, e - ENTRY_LOAD_EDGE);
+        free[FIRST_ENTRY + SEGMENTS * k + s]   = in_window(e, tile_free_from, tile_free_to);
+      end
+    end
+
     for (int gate = 0; gate < GATES; gate++) begin
       entry = gate_entry[gate];
       if (entry < 0) continue;
@@ -459,6 +529,7 @@
   // start of the clock variables can add a falling edge at time zero.
   initial begin
     for (int slot = 0; slot < HISTORY; slot++) beat_tag[slot] = -1;
+    foreach (table_held[k]) table_held[k] = 1'b0;
   end
 
   always @(posedge clk) begin
