--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -41,7 +41,7 @@
 =============== ===== ===== ==================================================
 Port            Dir   Width Meaning
 =============== ===== ===== ==================================================
-`clk`           in    1     clock, 1.0 GHz (release 1.1) or 1,100 MHz (release 1.2)
+`clk`           in    1     clock, 1.0 GHz (release 1.1) or 1,100 MHz (releases 1.2, 1.3)
 `rst_n`         in    1     synchronous reset, active low
 `tap_valid`     in    1     a beat is present
 `tap_pkt`       in    1     the beat is a packet, not pixels
@@ -302,9 +302,9 @@
 A pixel result leaves exactly `LATENCY` cycles after its beat and is never
 delayed. A packet word leaves only in a cycle without a pixel result, and the
 words of two packets never interleave: a status word requested while a
-statistics packet is under way leaves after the packet's last word. Either
-packet may go first when a status request and the start of a statistics packet
-meet. While a status word waits, further `STATUS` requests are merged into it,
+statistics packet is under way leaves after the packet's last word. Where a
+status request and the start of a statistics packet meet, the statistics packet
+goes first. While a status word waits, further `STATUS` requests are merged into it,
 so at most one status word is pending. `res_valid` may be low between the words
 of a statistics packet.
 
@@ -317,16 +317,28 @@
 A status word is a packet of one word, with `res_pkt` = 1 and `res_last` = 1.
 For a `STATUS` beat at the tap pins in cycle n that finds no status word
 pending, the word carries the counters as they stand after every beat before
-cycle n, and leaves in the first cycle from n+2 on that carries no pixel result
-and lies outside a statistics packet. A `STATUS` beat that finds a word pending
-changes nothing. A word is pending up to the cycle before the one in which it is
-at the result pins, so a `STATUS` beat in that cycle gets a word of its own.
+cycle n and the swath state that judges the beat (section 5), and leaves in the
+first cycle from n+2 on that carries no pixel result and lies outside a
+statistics packet. A `STATUS` beat that finds a word pending changes nothing,
+neither the word's counters nor its state. A word is pending up to the cycle
+before the one in which it is at the result pins, so a `STATUS` beat in that
+cycle gets a word of its own, with the state of that cycle.
+
+The state field tells a host whether the turnaround had ended when the request
+was judged. A word that shows IDLE was requested after the turnaround, so a
+`SWATH_START` sent after that `STATUS` beat is accepted unless another
+`SWATH_START` or a reset comes between them. A word that shows DRAIN or BUSY
+was requested during the turnaround. A word answers the `STATUS` beat that
+found no word pending, not the later beats merged into it, so a host that
+sent several requests sends one more after the word has left to learn the
+current state.
 
 =============== ================================================================
 Bits            Field
 =============== ================================================================
 39 .. 36        0x2, status
-35 .. 30        0
+35 .. 32        0
+31 .. 30        swath state: IDLE 0, OPEN 1, DRAIN 2, BUSY 3
 29 .. 20        drop counter
 19 .. 10        framing counter
 9 .. 0          overrun counter
--- a/rtl/txc_top.sv
+++ b/rtl/txc_top.sv
@@ -86,6 +86,7 @@
   logic          statistics_done;
   logic          status_pending;
   logic [29:0]   status_counters;
+  logic [1:0]    status_state;
   logic          status_sent;
 
   txc_top_decoder u_decoder (
@@ -113,6 +114,7 @@
     .statistics_done   (statistics_done),
     .status_pending    (status_pending),
     .status_counters   (status_counters),
+    .status_state      (status_state),
     .status_sent       (status_sent),
     .feeder_enable     (feeder_enable),
     .results_enable    (results_enable),
@@ -256,6 +258,7 @@
     .statistics_done  (statistics_done),
     .status_pending   (status_pending),
     .status_counters  (status_counters),
+    .status_state     (status_state),
     .status_sent      (status_sent),
     .res_valid        (res_valid),
     .res_pkt          (res_pkt),
--- a/rtl/txc_top_decoder.sv
+++ b/rtl/txc_top_decoder.sv
@@ -34,6 +34,7 @@
 
   output logic         status_pending,
   output logic [29:0]  status_counters,
+  output logic [1:0]   status_state,
   input  logic         status_sent,
 
   output logic         feeder_enable,
@@ -304,6 +305,15 @@
 
   assign status_counters = status_fresh ? {drop_count, framing_count, overrun_count} : status_snapshot;
 
+  // The state that judged the requesting beat, loaded in the cycle in which
+  // status_fresh loads the request and held until the next request, so a
+  // beat that finds a word pending changes it no more than the counters.
+  always_ff @(posedge clk) begin
+    if (reset_n && status_request) begin
+      status_state <= state;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Clock gate enables
   // ----------------------------------------------------------------------
--- a/rtl/txc_top_results.sv
+++ b/rtl/txc_top_results.sv
@@ -22,6 +22,7 @@
 
   input  logic                  status_pending,
   input  logic [29:0]           status_counters,
+  input  logic [1:0]            status_state,
   output logic                  status_sent,
 
   output logic                  res_valid,
@@ -95,7 +96,7 @@
     end else if (statistics_valid) begin
       result_word <= statistics_word;
     end else if (status_sent) begin
-      result_word <= {WORD_STATUS, 6'd0, status_counters};
+      result_word <= {WORD_STATUS, 4'd0, status_state, status_counters};
     end
   end
 
--- a/tb/txc_model.sv
+++ b/tb/txc_model.sv
@@ -55,6 +55,16 @@
     STATE_BUSY
   } swath_state_t;
 
+  // swath state field of the status word
+  function automatic logic [1:0] state_code(swath_state_t state);
+    case (state)
+      STATE_IDLE:  return 2'd0;
+      STATE_OPEN:  return 2'd1;
+      STATE_DRAIN: return 2'd2;
+      default:     return 2'd3;
+    endcase
+  endfunction
+
   // one predicted pixel result word
   typedef struct {
     longint      beat_cycle;
@@ -376,8 +386,8 @@
             beat_status    = 1'b1;
             status_pending = 1'b1;
             status_from    = cycle + 2;
-            status_word    = {WORD_STATUS, 6'd0, 10'(drop_count), 10'(framing_count),
-                              10'(overrun_count)};
+            status_word    = {WORD_STATUS, 4'd0, state_code(state), 10'(drop_count),
+                              10'(framing_count), 10'(overrun_count)};
           end
         end
         default: begin
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -81,6 +81,13 @@
     longint          pixel_results       = 0;
     int              latency_seen        = 0;
 
+    // hand status word of the request in flight
+    bit              hand_status_valid    = 1'b0;
+    logic [39:0]     hand_status_word     = '0;
+    longint          hand_status_due      = -1;
+    int              hand_status_words    = 0;
+    int              hand_status_requests = 0;
+
     // hand figures of the statistics packet in progress
     bit              hand_lines_valid = 1'b0;
     int              hand_lines       = 0;
@@ -248,8 +255,22 @@
       // status word
       if (model.status_pending && cycle >= model.status_from && res_data[39:36] == WORD_STATUS) begin
         if (res_data !== model.status_word || res_last !== 1'b1) begin
-          fail($sformatf("status word: expected %s, seen %s last %0d",
-                         word_text(model.status_word), word_text(res_data), res_last));
+          fail($sformatf("status word: expected %s (state %0d), seen %s (state %0d) last %0d",
+                         word_text(model.status_word), model.status_word[31:30], word_text(res_data),
+                         res_data[31:30], res_last));
+        end
+        if (hand_status_valid) begin
+          if (res_data !== hand_status_word) begin
+            fail($sformatf("status word %s (state %0d), by hand %s (state %0d)", word_text(res_data),
+                           res_data[31:30], word_text(hand_status_word), hand_status_word[31:30]));
+          end
+          if (hand_status_due >= 0 && cycle != hand_status_due) begin
+            fail($sformatf("status word at the result pins in cycle %0d, by hand in cycle %0d",
+                           cycle, hand_status_due));
+          end
+          hand_status_valid = 1'b0;
+          hand_status_words++;
+          hand_checks++;
         end
         model.status_sent();
         status_left_cycle = cycle;
@@ -333,10 +354,11 @@
       if (beat.reset) begin
         if (!in_reset) begin
           model.reset(cycle);
-          check_from       = cycle + 2;
-          stats_open       = 1'b0;
-          stats_index      = 0;
-          hand_lines_valid = 1'b0;
+          check_from        = cycle + 2;
+          stats_open        = 1'b0;
+          stats_index       = 0;
+          hand_lines_valid  = 1'b0;
+          hand_status_valid = 1'b0;
         end
         in_reset   = 1'b1;
         pins.rst_n = 1'b0;
@@ -788,8 +810,18 @@
       hand_checks++;
     endtask
 
+    // swath state field of the status word
+    localparam logic [1:0] CODE_IDLE  = 2'd0;
+    localparam logic [1:0] CODE_OPEN  = 2'd1;
+    localparam logic [1:0] CODE_DRAIN = 2'd2;
+    localparam logic [1:0] CODE_BUSY  = 2'd3;
+
+    function logic [39:0] hand_status(logic [1:0] state, int drop, int framing, int overrun);
+      return {WORD_STATUS, 4'd0, state, 10'(drop), 10'(framing), 10'(overrun)};
+    endfunction
+
     // sends STATUS and waits for its word, then compares it with hand counts
-    task check_status(int drop, int framing, int overrun);
+    task check_status(int drop, int framing, int overrun, logic [1:0] state = CODE_IDLE);
       int words;
       expect_counters(drop, framing, overrun);
       while (model.status_pending) send(idle_beat());
@@ -801,9 +833,9 @@
       end
       if (status_words == words) begin
         fail("status word never seen");
-      end else if (status_seen !== {WORD_STATUS, 6'd0, 10'(drop), 10'(framing), 10'(overrun)}) begin
-        fail($sformatf("status word %s, by hand drop %0d framing %0d overrun %0d",
-                       word_text(status_seen), drop, framing, overrun));
+      end else if (status_seen !== hand_status(state, drop, framing, overrun)) begin
+        fail($sformatf("status word %s, by hand state %0d drop %0d framing %0d overrun %0d",
+                       word_text(status_seen), state, drop, framing, overrun));
       end
     endtask
 
@@ -1606,6 +1638,192 @@
     endtask
 
     // ====================================================================
+    // Status state
+    // ====================================================================
+
+    function beat_t status_beat();
+      logic [7:0]  mask;
+      logic [7:0]  address;
+      logic [63:0] payload;
+      mask    = 8'(random32());
+      address = 8'(random32());
+      payload = random64();
+      return packet_beat(OP_STATUS, mask, address, payload);
+    endfunction
+
+    task status_at(longint target);
+      while (cycle < target - 1) send(idle_beat());
+      status();
+      if (cycle != target) begin
+        fail($sformatf("STATUS meant for cycle %0d sent in cycle %0d", target, cycle));
+      end
+    endtask
+
+    // STATUS in the first cycle whose result pins carry a status word
+    // (on_status) or the statistics packet's last word. It is driven
+    // directly, because send holds a STATUS that meets a leaving word.
+    task status_on_word(bit on_status);
+      longint start;
+      start = cycle;
+      forever begin
+        next_cycle();
+        if (on_status ? status_left_cycle == cycle : stats_last_cycle == cycle) break;
+        drive(idle_beat());
+        if (cycle - start > TURNAROUND_MAX + 200) begin
+          fail(on_status ? "status word never seen" : "statistics packet never finished");
+          return;
+        end
+      end
+      drive(status_beat());
+    endtask
+
+    task wait_status_word();
+      repeat (TURNAROUND_MAX + 200) begin
+        if (!hand_status_valid) return;
+        send(idle_beat());
+      end
+      fail("status word never seen");
+    endtask
+
+    // Hand view of the STATUS beat just driven, whose state by the cycle
+    // rules is state. A word of its own must be at the result pins in
+    // cycle due (-1 where a statistics packet may go first), and a beat
+    // that finds a word pending must leave that word as it was.
+    function void status_case(string name, bit pending, logic [1:0] state, int drop, int framing,
+                              int overrun, longint due);
+      if (hand_status_valid != pending) begin
+        fail($sformatf("%s: STATUS finds %0s word pending, by hand %0s", name,
+                       hand_status_valid ? "a" : "no", pending ? "one" : "none"));
+      end
+      if (!hand_status_valid) begin
+        hand_status_valid = 1'b1;
+        hand_status_word  = hand_status(state, drop, framing, overrun);
+        hand_status_due   = due;
+        hand_status_requests++;
+      end
+      if (model.beat_status == pending || !model.status_pending || model.status_word !== hand_status_word) begin
+        fail($sformatf("%s: model word %s (state %0d, new %0d), by hand %s (state %0d, new %0d)", name,
+                       word_text(model.status_word), model.status_word[31:30], model.beat_status,
+                       word_text(hand_status_word), hand_status_word[31:30], !pending));
+      end
+      if (pending) begin
+        $display("bench: %s: STATUS in cycle %0d, state %0d, word pending", name, cycle, state);
+      end else begin
+        $display("bench: %s: STATUS in cycle %0d, state %0d, word of its own", name, cycle, state);
+      end
+    endfunction
+
+    // STATUS in every state, in the first and last cycles of DRAIN and
+    // BUSY, beside a leaving word, over a pending word and after a reset.
+    // A SWATH_END in cycle n sets DRAIN in n+1 to n+19 and BUSY from n+20
+    // to the cycle of the statistics packet's last word.
+    task run_status_state();
+      int         drop;
+      int         framing;
+      int         overrun;
+      longint     start;
+      longint     end_cycle;
+      longint     request;
+      logic [1:0] state;
+
+      pattern   = PATTERN_TEXTURE;
+      diff_mode = DIFF_RANDOM;
+      drop      = 0;
+      framing   = 0;
+      overrun   = 0;
+
+      // Every edge keeps its reset value, so every window reads row 0.
+      table_write(8'hFF, 0, fill_row(3));
+
+      // IDLE
+      send(pixel_beat(0, 0, 1'b0));
+      overrun++;
+      packet(8'hA5, 8'hFF, 8'h00, 64'd0);
+      drop++;
+      status();
+      status_case("IDLE", 1'b0, CODE_IDLE, drop, framing, overrun, cycle + 2);
+      wait_status_word();
+
+      // OPEN from the cycle after SWATH_START
+      swath_start();
+      start = cycle;
+      status_at(start + 1);
+      status_case("first OPEN cycle", 1'b0, CODE_OPEN, drop, framing, overrun, start + 3);
+      for (int y = 0; y < WINDOW - 1; y++) begin
+        for (int x = 0; x < LINE_PIXELS; x++) begin
+          if (y == 0 && x == 10) begin
+            send(pixel_beat(y, x, 1'b1));
+            framing++;
+          end else begin
+            send_pixel(y, x);
+          end
+        end
+      end
+
+      // Pixels 85 to 99 of line 6 fill the result pins up to the cycle
+      // that the STATUS beat leaves free, so its word is still pending
+      // when a dropped write and DRAIN have followed it.
+      for (int x = 0; x < 100; x++) send_pixel(WINDOW - 1, x);
+      status();
+      request = cycle;
+      status_case("OPEN, result pins busy", 1'b0, CODE_OPEN, drop, framing, overrun, request + LATENCY);
+      cfg_write(8'hFF, ADDR_CON_EDGE, 32'd0);
+      drop++;
+      swath_end();
+      end_cycle = cycle;
+      status_at(end_cycle + 1);
+      status_case("first DRAIN cycle, word pending", 1'b1, CODE_DRAIN, drop, framing, overrun, -1);
+
+      // last DRAIN cycle, then the cycle in which its word leaves
+      status_at(end_cycle + DRAIN - 1);
+      status_case("last DRAIN cycle", 1'b0, CODE_DRAIN, drop, framing, overrun, -1);
+      status_on_word(1'b1);
+      state = (stats_last_cycle > end_cycle && cycle > stats_last_cycle) ? CODE_IDLE : CODE_BUSY;
+      status_case("status word at the result pins", 1'b0, state, drop, framing, overrun,
+                  (state == CODE_IDLE) ? cycle + 2 : -1);
+      wait_quiet();
+
+      // first DRAIN and first BUSY cycles
+      swath(0);
+      end_cycle = cycle;
+      status_at(end_cycle + 1);
+      status_case("first DRAIN cycle", 1'b0, CODE_DRAIN, drop, framing, overrun, end_cycle + 3);
+      status_at(end_cycle + DRAIN);
+      status_case("first BUSY cycle", 1'b0, CODE_BUSY, drop, framing, overrun, -1);
+      wait_quiet();
+
+      // last BUSY cycle, the first IDLE cycle while its word is pending,
+      // and the cycle in which that word is at the result pins
+      swath(0);
+      status_on_word(1'b0);
+      request = cycle;
+      status_case("last BUSY cycle", 1'b0, CODE_BUSY, drop, framing, overrun, request + 2);
+      status_at(request + 1);
+      status_case("first IDLE cycle, word pending", 1'b1, CODE_IDLE, drop, framing, overrun, -1);
+      status_on_word(1'b1);
+      status_case("status word at the result pins", 1'b0, CODE_IDLE, drop, framing, overrun, cycle + 2);
+      wait_quiet();
+
+      // Reset in BUSY with a word pending. The STATUS in the cycle after
+      // rst_n rises is ignored, and the next one is the first beat taken.
+      swath(0);
+      wait_stats_words(2 * SEGMENTS);
+      status();
+      status_case("BUSY, inside the statistics packet", 1'b0, CODE_BUSY, drop, framing, overrun, -1);
+      reset_pulse(RESET_MIN, 1'b1, status_beat());
+      status();
+      if (cycle != accept_from) fail("STATUS after reset not in the first accepted cycle");
+      status_case("first accepted cycle after reset", 1'b0, CODE_IDLE, 0, 0, 0, cycle + 2);
+      wait_quiet();
+
+      // every word but the one that the reset aborted
+      if (hand_status_words != hand_status_requests - 1) begin
+        fail($sformatf("%0d status words checked by hand, %0d expected", hand_status_words,
+                       hand_status_requests - 1));
+      end
+    endtask
+
+    // ====================================================================
     // Main sequence
     // ====================================================================
 
@@ -1644,6 +1862,7 @@
         "segments":     run_segments();
         "random":       run_random();
         "status_gap":   run_status_gap();
+        "status_state": run_status_state();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
