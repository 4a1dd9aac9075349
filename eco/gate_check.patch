Release 1.1: the gate check follows the 23 memory clock gates as well,
finds a gate of any clock gate cell of the kit, and counts the gates
against the 34 of the list. Applied by make to a copy of tests/ under
build/eco.
--- a/tests/gating/txc_gate_check.sv
+++ b/tests/gating/txc_gate_check.sv
@@ -8,9 +8,9 @@
 // Gate table
 // ======================================================================
 
-// Every instance of the kit's clock gate cell enters itself here under
-// its instance path. Escape characters and spaces are removed, so a gate
-// reads the same in the RTL and in flattened or hierarchical netlists.
+// Every instance of any of the kit's clock gate cells enters itself here
+// under its instance path. Escape characters and spaces are removed, so a
+// gate reads the same in the RTL and in flattened or hierarchical netlists.
 package txc_gate_table_pkg;
 
   string  gate_path         [$];
@@ -70,12 +70,48 @@
 
 endmodule
 
-bind ICGx2_ASAP7_75t_L txc_gate_probe u_gate_probe (
-  .CLK  (CLK),
-  .ENA  (ENA),
-  .SE   (SE),
-  .GCLK (GCLK)
-);
+// every clock gate cell of the kit's libraries, so that a gate of
+// another drive, flavour or duty-cycle kind is found as well
+bind ICGx1_ASAP7_75t_L         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2_ASAP7_75t_L         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2p67DC_ASAP7_75t_L    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx3_ASAP7_75t_L         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4_ASAP7_75t_L         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4DC_ASAP7_75t_L       txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5_ASAP7_75t_L         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5p33DC_ASAP7_75t_L    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx6p67DC_ASAP7_75t_L    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx8DC_ASAP7_75t_L       txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx1_ASAP7_75t_R         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2_ASAP7_75t_R         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2p67DC_ASAP7_75t_R    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx3_ASAP7_75t_R         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4_ASAP7_75t_R         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4DC_ASAP7_75t_R       txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5_ASAP7_75t_R         txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5p33DC_ASAP7_75t_R    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx6p67DC_ASAP7_75t_R    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx8DC_ASAP7_75t_R       txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx1_ASAP7_75t_SL        txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2_ASAP7_75t_SL        txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2p67DC_ASAP7_75t_SL   txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx3_ASAP7_75t_SL        txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4_ASAP7_75t_SL        txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4DC_ASAP7_75t_SL      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5_ASAP7_75t_SL        txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5p33DC_ASAP7_75t_SL   txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx6p67DC_ASAP7_75t_SL   txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx8DC_ASAP7_75t_SL      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx1_ASAP7_75t_SRAM      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2_ASAP7_75t_SRAM      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx2p67DC_ASAP7_75t_SRAM txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx3_ASAP7_75t_SRAM      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4_ASAP7_75t_SRAM      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx4DC_ASAP7_75t_SRAM    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5_ASAP7_75t_SRAM      txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx5p33DC_ASAP7_75t_SRAM txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx6p67DC_ASAP7_75t_SRAM txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
+bind ICGx8DC_ASAP7_75t_SRAM    txc_gate_probe u_gate_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
 
 // ======================================================================
 // Check
@@ -90,14 +126,17 @@
   input logic tap_valid
 );
 
-  localparam int     GATES   = 3 + TAPS;
+  localparam int     GATES   = 3 + TAPS + ROW_BUFFERS + 2 * TAPS;
   localparam int     HISTORY = 32;
   localparam longint NEVER   = 64'sh7FFF_FFFF_FFFF_FFFF;
 
-  localparam int FEEDER     = 0;
-  localparam int RESULTS    = 1;
-  localparam int STATISTICS = 2;
-  localparam int FIRST_TILE = 3;
+  localparam int FEEDER            = 0;
+  localparam int RESULTS           = 1;
+  localparam int STATISTICS        = 2;
+  localparam int FIRST_TILE        = 3;
+  localparam int FIRST_BUFFER      = FIRST_TILE + TAPS;
+  localparam int FIRST_TABLE_READ  = FIRST_BUFFER + ROW_BUFFERS;
+  localparam int FIRST_TABLE_WRITE = FIRST_TABLE_READ + TAPS;
 
   // edges passed after a beat, counted from its cycle at the tap pins
   localparam int FEEDER_FIRST = 2;
@@ -109,6 +148,11 @@
   localparam int CONFIG_FIRST = 4;
   localparam int CONFIG_LAST  = 16;
 
+  // memory gates, one edge for each access
+  localparam int BUFFER_EDGE      = 2;
+  localparam int TABLE_READ_EDGE  = 12;
+  localparam int TABLE_WRITE_EDGE = 3;
+
   // windows after SWATH_END, STATUS and reset, from the edges that end them
   localparam int TURNAROUND_FIRST = 3;
   localparam int TURNAROUND_LAST  = 2;
@@ -133,15 +177,23 @@
     for (int k = 0; k < TAPS; k++) begin
       gate_instance[FIRST_TILE + k] = $sformatf("u_tile%0d.u_clock_gate.u_icg", k);
     end
+    for (int b = 0; b < ROW_BUFFERS; b++) begin
+      gate_instance[FIRST_BUFFER + b] = $sformatf("gen_row_buffer[%0d].u_buffer_gate.u_icg", b);
+    end
+    for (int k = 0; k < TAPS; k++) begin
+      gate_instance[FIRST_TABLE_READ + k]  = $sformatf("gen_table_port[%0d].u_table_port.u_read_gate.u_icg", k);
+      gate_instance[FIRST_TABLE_WRITE + k] = $sformatf("gen_table_port[%0d].u_table_port.u_write_gate.u_icg", k);
+    end
   end
 
   function automatic string gate_name(int gate);
-    case (gate)
-      FEEDER:     return "feeder gate";
-      RESULTS:    return "result path gate";
-      STATISTICS: return "statistics gate";
-      default:    return $sformatf("tile %0d gate", gate - FIRST_TILE);
-    endcase
+    if (gate == FEEDER) return "feeder gate";
+    if (gate == RESULTS) return "result path gate";
+    if (gate == STATISTICS) return "statistics gate";
+    if (gate < FIRST_BUFFER) return $sformatf("tile %0d gate", gate - FIRST_TILE);
+    if (gate < FIRST_TABLE_READ) return $sformatf("row buffer %0d gate", gate - FIRST_BUFFER);
+    if (gate < FIRST_TABLE_WRITE) return $sformatf("table %0d read gate", gate - FIRST_TABLE_READ);
+    return $sformatf("table %0d write gate", gate - FIRST_TABLE_WRITE);
   endfunction
 
   // ====================================================================
@@ -152,6 +204,8 @@
   bit          beat_valid  [HISTORY];
   bit          beat_pixel  [HISTORY];
   logic [7:0]  beat_config [HISTORY];
+  bit          beat_window [HISTORY];
+  logic [7:0]  beat_table  [HISTORY];
 
   longint edge_number      = 0;
   longint quiet_until      = 0;
@@ -192,6 +246,7 @@
     string prefix;
     string path;
     int    found;
+    int    listed;
 
     prefix = design_prefix();
     foreach (gate_entry[gate]) gate_entry[gate] = -1;
@@ -211,8 +266,18 @@
         rises_seen[found] = gate_rises[entry];
       end
     end
+    listed = 0;
     foreach (gate_entry[gate]) begin
       if (gate_entry[gate] < 0) report($sformatf("%s (%s%s) not found", gate_name(gate), prefix, gate_instance[gate]));
+      else listed++;
+    end
+
+    // gate count against the list
+    if (gate_path.size() != GATES || listed != GATES) begin
+      report($sformatf("%0d clock gates found, %0d of them listed, against the %0d of the list",
+                       gate_path.size(), listed, GATES));
+    end else begin
+      $display("gating: %0d clock gates found, all %0d of the list", gate_path.size(), GATES);
     end
     gates_found = 1'b1;
   endfunction
@@ -226,6 +291,8 @@
     beat_valid[slot]  = tap_valid;
     beat_pixel[slot]  = 1'b0;
     beat_config[slot] = '0;
+    beat_window[slot] = 1'b0;
+    beat_table[slot]  = '0;
 
     // Gates are unspecified from the edge that samples rst_n low until 16
     // edges after the first edge that samples it high.
@@ -257,6 +324,18 @@
 
     beat_pixel[slot]  = txc_tb.bench.model.beat_pixel;
     beat_config[slot] = txc_tb.bench.model.beat_config;
+    beat_window[slot] = txc_tb.bench.model.beat_window;
+
+    // The model keeps no mask of a table packet. Every row that an
+    // accepted TABLE_WRITE loads takes the beat's cycle in table_cycle,
+    // so the tiles of the mask are those with a row of this cycle.
+    if (tap_valid && !beat_pixel[slot]) begin
+      for (int k = 0; k < TAPS; k++) begin
+        for (int row = 0; row < 64; row++) begin
+          if (txc_tb.bench.model.table_cycle[k][row] == cycle) beat_table[slot][k] = 1'b1;
+        end
+      end
+    end
 
     // A swath without lines can end while the tiles' free window of the
     // last turnaround still runs, and the two windows then join.
@@ -297,6 +376,18 @@
     return 1'b0;
   endfunction
 
+  function automatic bit pixel_at(longint cycle);
+    return known(cycle) && beat_pixel[cycle % HISTORY];
+  endfunction
+
+  function automatic bit window_at(longint cycle);
+    return known(cycle) && beat_window[cycle % HISTORY];
+  endfunction
+
+  function automatic bit table_at(int k, longint cycle);
+    return known(cycle) && beat_table[cycle % HISTORY][k];
+  endfunction
+
   function automatic bit in_window(longint point, longint first, longint last);
     return first != NEVER && point >= first && point <= last;
   endfunction
@@ -325,6 +416,19 @@
       free[FIRST_TILE + k]   = in_window(e, tile_free_from, tile_free_to);
     end
 
+    // Memory gates have no free window, since no turnaround step
+    // accesses a memory.
+    for (int b = 0; b < ROW_BUFFERS; b++) begin
+      needed[FIRST_BUFFER + b] = pixel_at(e - BUFFER_EDGE);
+      free[FIRST_BUFFER + b]   = 1'b0;
+    end
+    for (int k = 0; k < TAPS; k++) begin
+      needed[FIRST_TABLE_READ + k]  = window_at(e - TABLE_READ_EDGE);
+      needed[FIRST_TABLE_WRITE + k] = table_at(k, e - TABLE_WRITE_EDGE);
+      free[FIRST_TABLE_READ + k]    = 1'b0;
+      free[FIRST_TABLE_WRITE + k]   = 1'b0;
+    end
+
     for (int gate = 0; gate < GATES; gate++) begin
       entry = gate_entry[gate];
       if (entry < 0) continue;
