// ----------------------------------------------------------------------
// txc_tb.sv: self-checking testbench of the classifier top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Pins
// ======================================================================

interface txc_tb_pins (input logic clk);
  logic         rst_n     = 1'b0;
  logic         tap_valid = 1'b0;
  logic         tap_pkt   = 1'b0;
  logic         tap_last  = 1'b0;
  logic [135:0] tap_data  = '0;
  logic         res_valid;
  logic         res_pkt;
  logic         res_last;
  logic [39:0]  res_data;
endinterface

// ======================================================================
// Stimulus and checks
// ======================================================================

package txc_bench_pkg;

  import txc_model_pkg::*;

  typedef struct {
    bit           valid;
    bit           packet;
    bit           last;
    logic [135:0] data;
    bit           reset;
  } beat_t;

  // Methods of a class are compiled once each, where module tasks would be
  // copied into every caller and make the simulation build very large.
  class txc_bench;

    // ====================================================================
    // Run state
    // ====================================================================

    txc_model           model;
    virtual txc_tb_pins pins;
    real                period_ns;

    string           test_name     = "workload";
    int              seed          = 1;
    longint          cycle         = 0;
    longint          cycle_limit   = 200000;
    int              failures      = 0;
    int              failure_limit = 4;
    bit              finished      = 1'b0;

    // reset bookkeeping
    bit              in_reset      = 1'b0;
    longint          check_from    = 2;
    longint          accept_from   = 0;

    // result pins of this cycle
    logic            res_valid;
    logic            res_pkt;
    logic            res_last;
    logic [39:0]     res_data;

    // result stream bookkeeping
    bit              stats_open          = 1'b0;
    int              stats_index         = 0;
    longint          stats_last_cycle    = -1;
    bit              turnaround_done_now = 1'b0;
    logic [39:0]     stats_seen[$];
    int              stats_packets       = 0;
    int              turnaround_max_seen = 0;
    longint          status_left_cycle   = -10;
    int              status_words        = 0;
    logic [39:0]     status_seen         = '0;
    longint          pixel_results       = 0;
    int              latency_seen        = 0;

    // hand figures of the statistics packet in progress
    bit              hand_lines_valid = 1'b0;
    int              hand_lines       = 0;

    // throughput stretch
    longint          stretch_first   = -1;
    longint          stretch_last    = -1;
    longint          stretch_matched = 0;

    // stimulus
    longint unsigned random_state = 64'h2545F4914F6CDD1D;
    bit              junk_fields  = 1'b1;
    int              pattern      = 0;
    int              diff_mode    = 0;
    int              diff_value   = 0;
    int              case_a_sent  = 0;
    int              probe_index  = 0;
    int              hand_checks  = 0;

    // ====================================================================
    // Failure reporting
    // ====================================================================

    function void fail(string message);
      failures++;
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    task stop_run();
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $error("BENCH FAIL: %0d mismatches in test %s", failures, test_name);
      end
      finished = 1'b1;
      $finish;
    endtask

    // ====================================================================
    // Random numbers
    // ====================================================================

    // A local generator keeps the stimulus equal in every simulator.
    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    // Calls are made one per statement, because the order in which a
    // simulator evaluates arguments or concatenations is not defined.
    function logic [63:0] random64();
      logic [63:0] value;
      value[31:0]  = random32();
      value[63:32] = random32();
      return value;
    endfunction

    // ====================================================================
    // Output checks
    // ====================================================================

    function string word_text(logic [39:0] word);
      return $sformatf("%010h", word);
    endfunction

    function void check_pixel_result();
      pixel_result_t expected;
      int            latency;

      if (model.results.size() == 0) begin
        fail($sformatf("pixel result %s with no beat in flight (DR-8)", word_text(res_data)));
        return;
      end
      expected = model.results.pop_front();
      latency  = int'(cycle - expected.beat_cycle);
      if (latency != LATENCY) begin
        fail($sformatf("pixel result of beat at cycle %0d (line %0d, position %0d) after %0d cycles, expected %0d",
                       expected.beat_cycle, expected.line, expected.position, latency, LATENCY));
        return;
      end
      if (res_data !== expected.data || res_last !== expected.last) begin
        fail($sformatf("pixel result line %0d position %0d: expected data %s last %0d, seen %s last %0d",
                       expected.line, expected.position, word_text(expected.data), expected.last,
                       word_text(res_data), res_last));
        return;
      end
      pixel_results++;
      if (latency > latency_seen) latency_seen = latency;
      if (expected.beat_cycle >= stretch_first && expected.beat_cycle <= stretch_last) begin
        stretch_matched++;
      end
    endfunction

    function void check_statistics_packet();
      longint count_total;
      longint count;
      int     mean;
      int     limit;

      count_total = 0;
      if (stats_seen[0][15:0] !== 16'(hand_lines) && hand_lines_valid) begin
        fail($sformatf("statistics header gives %0d lines, %0d were sent", stats_seen[0][15:0], hand_lines));
      end
      for (int s = 0; s < SEGMENTS; s++) begin
        count = longint'(stats_seen[1 + 4 * s][27:0]);
        limit = int'(stats_seen[4 + 4 * s][19:10]);
        mean  = int'(stats_seen[4 + 4 * s][9:0]);
        count_total += count;
        if (count == 0 && (limit != 1023 || mean != 0)) begin
          fail($sformatf("segment %0d with count 0 has mean %0d and limit %0d", s, mean, limit));
        end
      end

      // every classified window counts once (DR-7)
      if (hand_lines_valid && SEGMENTS == 16) begin
        count = (hand_lines > WINDOW - 1) ? longint'(hand_lines - (WINDOW - 1)) * 240 * TAPS : 0;
        if (count_total != count) begin
          fail($sformatf("statistics count over all segments is %0d, %0d windows were sent", count_total, count));
        end
      end
      hand_lines_valid = 1'b0;
    endfunction

    function void check_packet_word(bit pixel_due);
      logic [39:0] expected;
      bit          expected_last;
      int          turnaround;

      if (pixel_due) begin
        return;
      end

      // next word of an open statistics packet
      if (stats_open) begin
        expected      = model.stats_words[stats_index];
        expected_last = (stats_index == model.stats_words.size() - 1);
        if (res_data !== expected || res_last !== expected_last) begin
          fail($sformatf("statistics word %0d: expected %s last %0d, seen %s last %0d",
                         stats_index, word_text(expected), expected_last, word_text(res_data), res_last));
        end
        stats_seen.push_back(res_data);
        stats_index++;
        if (expected_last) begin
          stats_open          = 1'b0;
          stats_last_cycle    = cycle;
          turnaround_done_now = 1'b1;
          stats_packets++;
          turnaround = int'(cycle + 1 - model.swath_end_cycle);
          if (turnaround > turnaround_max_seen) turnaround_max_seen = turnaround;
          if (turnaround > TURNAROUND_MAX) begin
            fail($sformatf("turnaround of %0d cycles after SWATH_END, limit %0d", turnaround, TURNAROUND_MAX));
          end
          check_statistics_packet();
        end
        return;
      end

      // status word
      if (model.status_pending && cycle >= model.status_from && res_data[39:36] == WORD_STATUS) begin
        if (res_data !== model.status_word || res_last !== 1'b1) begin
          fail($sformatf("status word: expected %s, seen %s last %0d",
                         word_text(model.status_word), word_text(res_data), res_last));
        end
        model.status_sent();
        status_left_cycle = cycle;
        status_seen       = res_data;
        status_words++;
        return;
      end

      // header of a statistics packet
      if (model.stats_pending && stats_index == 0) begin
        if (cycle < model.stats_from) begin
          fail($sformatf("statistics word %s during DRAIN, %0d cycles after SWATH_END",
                         word_text(res_data), cycle - model.swath_end_cycle));
        end
        expected = model.stats_words[0];
        if (res_data !== expected || res_last !== 1'b0) begin
          fail($sformatf("statistics header: expected %s, seen %s last %0d",
                         word_text(expected), word_text(res_data), res_last));
        end
        stats_seen.delete();
        stats_seen.push_back(res_data);
        stats_open  = 1'b1;
        stats_index = 1;
        return;
      end

      fail($sformatf("unexpected packet word %s last %0d", word_text(res_data), res_last));
    endfunction

    function void check_outputs();
      bit pixel_due;

      turnaround_done_now = 1'b0;
      if (cycle < check_from) begin
        return;
      end

      if ($isunknown({res_valid, res_pkt, res_last, res_data})) begin
        fail($sformatf("unknown result pins: valid %b pkt %b last %b data %h",
                       res_valid, res_pkt, res_last, res_data));
        if ($isunknown(res_valid)) return;
      end
      if (res_valid == 1'b0 && (res_pkt || res_last || res_data != '0)) begin
        fail($sformatf("res_valid low with pkt %b last %b data %s", res_pkt, res_last, word_text(res_data)));
      end

      pixel_due = (model.results.size() > 0) && (model.results[0].beat_cycle + LATENCY <= cycle);

      if (res_valid && !res_pkt) begin
        check_pixel_result();
      end else begin
        if (pixel_due) begin
          fail($sformatf("no pixel result for beat at cycle %0d (line %0d, position %0d)",
                         model.results[0].beat_cycle, model.results[0].line, model.results[0].position));
          void'(model.results.pop_front());
        end else if (res_valid) begin
          check_packet_word(pixel_due);
        end else if (model.status_pending && cycle >= model.status_from && !stats_open) begin
          fail($sformatf("status word requested at cycle %0d not sent in a free cycle", model.status_from - 2));
          model.status_sent();
        end
      end

      // engine deadline
      if (model.stats_pending && !turnaround_done_now
          && cycle + 1 - model.swath_end_cycle >= TURNAROUND_MAX) begin
        fail($sformatf("statistics packet not finished %0d cycles after SWATH_END", TURNAROUND_MAX));
        stats_open  = 1'b0;
        stats_index = 0;
        model.end_turnaround();
      end
    endfunction

    // ====================================================================
    // Beats
    // ====================================================================

    // Applies one beat at the negative edge, so that the design samples it
    // at the next rising edge without a race.
    function void drive(beat_t beat);
      if (beat.reset) begin
        if (!in_reset) begin
          model.reset(cycle);
          check_from       = cycle + 2;
          stats_open       = 1'b0;
          stats_index      = 0;
          hand_lines_valid = 1'b0;
        end
        in_reset   = 1'b1;
        pins.rst_n = 1'b0;
      end else begin
        if (in_reset) begin
          accept_from = cycle + 1;
        end
        in_reset   = 1'b0;
        pins.rst_n = 1'b1;
      end
      pins.tap_valid = beat.valid;
      pins.tap_pkt   = beat.packet;
      pins.tap_last  = beat.last;
      pins.tap_data  = beat.data;
      if (!beat.reset && cycle >= accept_from) begin
        model.step(cycle, beat.valid, beat.packet, beat.last, beat.data);
      end
      if (turnaround_done_now) begin
        model.end_turnaround();
        stats_index = 0;
      end
    endfunction

    task next_cycle();
      @(negedge pins.clk);
      cycle++;
      res_valid = pins.res_valid;
      res_pkt   = pins.res_pkt;
      res_last  = pins.res_last;
      res_data  = pins.res_data;
      check_outputs();
      if (failures >= failure_limit || cycle > cycle_limit) begin
        if (cycle > cycle_limit) fail("cycle limit of the test reached");
        stop_run();
      end
    endtask

    function beat_t idle_beat();
      beat_t beat;
      beat.reset  = 1'b0;
      beat.valid  = 1'b0;
      beat.packet = junk_fields ? random32() % 2 : 1'b0;
      beat.last   = junk_fields ? random32() % 2 : 1'b0;
      beat.data   = '0;
      if (junk_fields) begin
        beat.data[63:0]    = random64();
        beat.data[127:64]  = random64();
        beat.data[135:128] = 8'(random32());
      end
      return beat;
    endfunction

    function beat_t packet_beat(logic [7:0] opcode, logic [7:0] mask, logic [7:0] address,
                                logic [63:0] payload);
      beat_t beat;
      beat.reset          = 1'b0;
      beat.valid          = 1'b1;
      beat.packet         = 1'b1;
      beat.last           = junk_fields ? random32() % 2 : 1'b0;
      beat.data           = '0;
      beat.data[135:128]  = opcode;
      beat.data[127:120]  = mask;
      beat.data[119:112]  = address;
      beat.data[111:64]   = junk_fields ? 48'(random64()) : '0;
      beat.data[63:0]     = payload;
      return beat;
    endfunction

    // A STATUS in the cycle in which the pending word leaves is held one
    // cycle, because the specification leaves that case open.
    task send(beat_t beat);
      beat_t hold;
      next_cycle();
      if (beat.valid && beat.packet && beat.data[135:128] == OP_STATUS && status_left_cycle == cycle) begin
        hold       = idle_beat();
        hold.reset = in_reset;
        drive(hold);
        next_cycle();
      end
      drive(beat);
    endtask

    task idle(int cycles);
      repeat (cycles) send(idle_beat());
    endtask

    task packet(logic [7:0] opcode, logic [7:0] mask, logic [7:0] address, logic [63:0] payload);
      send(packet_beat(opcode, mask, address, payload));
    endtask

    task cfg_write(logic [7:0] mask, logic [7:0] address, logic [31:0] value);
      packet(OP_CFG_WRITE, mask, address, {32'(random32()), value});
    endtask

    task table_write(logic [7:0] mask, int row, logic [63:0] value);
      packet(OP_TABLE_WRITE, mask, {2'(random32()), 6'(row)}, value);
    endtask

    // packet whose mask, address and payload are ignored
    task control_packet(logic [7:0] opcode);
      logic [7:0]  mask;
      logic [7:0]  address;
      logic [63:0] payload;
      mask    = 8'(random32());
      address = 8'(random32());
      payload = random64();
      packet(opcode, mask, address, payload);
    endtask

    task swath_start();
      control_packet(OP_SWATH_START);
    endtask

    task swath_end();
      control_packet(OP_SWATH_END);
    endtask

    task status();
      control_packet(OP_STATUS);
    endtask

    // ====================================================================
    // Reset
    // ====================================================================

    // Drives rst_n low for length cycles; beats in those cycles and in the
    // cycle after are junk that the port must ignore.
    task reset_pulse(int length, bit junk, beat_t after);
      beat_t beat;
      for (int i = 0; i < length; i++) begin
        beat = idle_beat();
        if (junk) begin
          case (random32() % 4)
            0: beat = packet_beat(8'(random_range(1, 5)), 8'hFF, 8'h81, 64'd1);
            1: beat = packet_beat(OP_STATUS, 8'hFF, 8'h00, 64'd0);
            2: beat = pixel_beat(0, random_range(0, 245), 0);
            default: beat = idle_beat();
          endcase
        end
        beat.reset = 1'b1;
        send(beat);
      end
      after.reset = 1'b0;
      send(after);
    endtask

    task reset_idle(int length);
      reset_pulse(length, 1'b0, idle_beat());
    endtask

    // ====================================================================
    // Images and differences
    // ====================================================================

    localparam int PATTERN_TEXTURE = 0;
    localparam int PATTERN_STRIPES = 1;
    localparam int PATTERN_STEP    = 2;
    localparam int PATTERN_CASE_A  = 3;
    localparam int PATTERN_BLOCKS  = 4;
    localparam int PATTERN_SWEEP   = 5;
    localparam int PATTERN_FLAT    = 6;

    localparam int DIFF_RANDOM  = 0;
    localparam int DIFF_FIXED   = 1;
    localparam int DIFF_WIDE    = 2;
    localparam int DIFF_EXTREME = 3;
    localparam int DIFF_CASE_A  = 4;
    localparam int DIFF_PROBE   = 5;
    localparam int DIFF_SIGNS   = 6;
    localparam int DIFF_SEGMENT = 7;
    localparam int DIFF_HEAVY   = 8;

    localparam int STEP_POSITION = 123;
    localparam int CASE_A_SPLIT  = 205;

    // sweep image: column blocks of rising amplitude, one per variance bin
    localparam int SWEEP_WIDTH = 15;
    localparam int SWEEP_STEP  = 8;
    localparam int SWEEP_BINS  = VAR_EDGES + 1;

    int texture_amplitude [8] = '{0, 2, 5, 10, 20, 40, 70, 127};

    // probe differences against mean 40 and limit 8, with the flag each gives
    int probe_diff [6] = '{60, 48, 49, 32, 31, 41};
    bit probe_flag [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

    function int clamp_pixel(int value);
      if (value < 0) return 0;
      if (value > 255) return 255;
      return value;
    endfunction

    function int texture_pixel(int k, int y, int x);
      int region;
      int amplitude;
      int base;
      region    = (x / 20 + 3 * (y / 2) + 5 * k) % 8;
      amplitude = texture_amplitude[region];
      base      = 64 + (x * (k + 3) + y * 11) % 128;
      return clamp_pixel(base + random_range(-amplitude, amplitude));
    endfunction

    // Lane k starts its blocks k bins further on, so every tile sees all
    // bins in another order.
    function int sweep_bin(int k, int x);
      return (x / SWEEP_WIDTH + k) % SWEEP_BINS;
    endfunction

    // segment of variance bin v in tile k, a different permutation per tile
    function int sweep_segment(int k, int v);
      return (7 * v + 3 * k + 1) % 16;
    endfunction

    function int lane_pixel(int k, int y, int x);
      int amplitude;
      case (pattern)
        PATTERN_STRIPES: return (y % 2 == 1) ? 255 : 0;
        PATTERN_STEP:    return (x >= STEP_POSITION) ? 255 : 0;
        PATTERN_CASE_A: begin
          if (k != 0) return texture_pixel(k, y, x);
          if (x <= CASE_A_SPLIT) return 0;
          return (x % 2 == 0) ? 255 : 0;
        end
        PATTERN_BLOCKS: begin
          if (x < 150) return 100;
          return texture_pixel(k, y, x);
        end
        PATTERN_SWEEP: begin
          amplitude = SWEEP_STEP * sweep_bin(k, x);
          return ((x + y) % 2 == 0) ? 128 + amplitude : 128 - amplitude;
        end
        PATTERN_FLAT:    return 128;
        default:         return texture_pixel(k, y, x);
      endcase
    endfunction

    function int clamp_diff(int value);
      if (value < -256) return -256;
      if (value > 255) return 255;
      return value;
    endfunction

    function bit case_a_window(int k, int y, int x);
      return k == 0 && y >= WINDOW - 1 && x >= WINDOW - 1 && x <= CASE_A_SPLIT;
    endfunction

    function int lane_diff(int k, int y, int x);
      int extremes [5] = '{-256, 255, -255, 254, 0};
      int segment;
      case (diff_mode)
        DIFF_FIXED:   return diff_value;
        DIFF_WIDE:    return random_range(-256, 255);
        DIFF_EXTREME: return extremes[random32() % 5];
        DIFF_CASE_A: begin
          if (case_a_window(k, y, x)) begin
            case_a_sent++;
            return (case_a_sent <= 900) ? 41 : 40;
          end
          return random_range(-30, 30);
        end
        DIFF_PROBE: begin
          if (case_a_window(k, y, x)) return probe_diff[probe_index % 6];
          return random_range(-30, 30);
        end
        // sweep differences follow the segment of the window centre
        DIFF_SIGNS: begin
          segment = sweep_segment(k, sweep_bin(k, x - 3));
          return (random32() % 16 < segment) ? -256 : 255;
        end
        DIFF_SEGMENT: begin
          segment = sweep_segment(k, sweep_bin(k, x - 3));
          return clamp_diff(24 * segment - 180 + random_range(-20 - 6 * segment, 20 + 6 * segment));
        end
        DIFF_HEAVY: begin
          if (random32() % 2 == 0) return diff_value;
          return (diff_value < 0) ? diff_value + 1 : diff_value - 1;
        end
        default: begin
          if (random32() % 32 == 0) return random_range(-256, 255);
          return clamp_diff(5 * (k - 4) + random_range(-20, 20));
        end
      endcase
    endfunction

    function beat_t pixel_beat(int y, int x, bit last);
      beat_t beat;
      beat.reset  = 1'b0;
      beat.valid  = 1'b1;
      beat.packet = 1'b0;
      beat.last   = last;
      beat.data   = '0;
      for (int k = 0; k < TAPS; k++) begin
        beat.data[17 * k +: 8]     = 8'(lane_pixel(k, y, x));
        beat.data[17 * k + 8 +: 9] = 9'(lane_diff(k, y, x));
      end
      return beat;
    endfunction

    // ====================================================================
    // Hand figures of the directed images
    // ====================================================================

    // Stripes (lines alternate 255 and 0): the 42 vertical pairs have e = 15,
    // so C = 42 x 225 = 9450 and they add 42 x floor(256 / 226) = 42 to H;
    // the 42 horizontal pairs have e = 0 and add 42 x 256 = 10752, so
    // H = 10794. Three or four of the seven lines are 255, and either way
    // V = 49 x S2 - S1^2 = 28 x 21 x 65025 = 38234700. A horizontal sum of
    // seven pair terms would give C = 11025 and H = 10801 at x = 6.
    //
    // Step (0 below position 123, 255 from it, in every line): a window
    // with j columns of 255, 0 < j < 7, has one horizontal step of e = 15
    // in each row, so C = 7 x 225 = 1575, H = 35 x 256 + 7 + 42 x 256 =
    // 19719 and V = 49 x 65025 x j x (7 - j). Other windows are flat with
    // V = 0, C = 0 and H = 84 x 256 = 21504. The line ends at 255 and the
    // next starts at 0, so a pair across the line start would add C = 1575
    // at x = 6.
    function bit hand_figures(int y, int x, output longint v, output longint c, output longint h);
      int columns;
      case (pattern)
        PATTERN_STRIPES: begin
          v = 38234700;
          c = 9450;
          h = 10794;
          return 1'b1;
        end
        PATTERN_STEP: begin
          columns = x - (STEP_POSITION - 1);
          if (columns < 0) columns = 0;
          if (columns > WINDOW) columns = WINDOW;
          if (columns == 0 || columns == WINDOW) begin
            v = 0;
            c = 0;
            h = 21504;
          end else begin
            v = 49 * 65025 * columns * (WINDOW - columns);
            c = 1575;
            h = 19719;
          end
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    // checks the model against the hand figures of a window just predicted
    function void hand_check(int y, int x);
      longint v;
      longint c;
      longint h;
      logic [39:0] word;

      if (model.results.size() == 0 || model.results[$].beat_cycle != cycle) begin
        return;
      end
      word = model.results[$].data;

      if (hand_figures(y, x, v, c, h)) begin
        for (int k = 0; k < TAPS; k++) begin
          if (model.last_window[k].v != v || model.last_window[k].c != c || model.last_window[k].h != h) begin
            fail($sformatf("model window lane %0d line %0d position %0d: V %0d C %0d H %0d, by hand %0d %0d %0d",
                           k, y, x, model.last_window[k].v, model.last_window[k].c, model.last_window[k].h,
                           v, c, h));
          end
        end
        hand_checks++;
      end

      if (diff_mode == DIFF_PROBE && case_a_window(0, y, x)) begin
        if (word[4] != probe_flag[probe_index % 6]) begin
          fail($sformatf("model flag %0d for difference %0d against mean 40 and limit 8",
                         word[4], probe_diff[probe_index % 6]));
        end
        probe_index++;
        hand_checks++;
      end
    endfunction

    // ====================================================================
    // Lines and swaths
    // ====================================================================

    task send_pixel(int y, int x);
      send(pixel_beat(y, x, x == LINE_PIXELS - 1));
      hand_check(y, x);
    endtask

    task send_line(int y);
      for (int x = 0; x < LINE_PIXELS; x++) begin
        send_pixel(y, x);
      end
    endtask

    task send_lines(int lines);
      for (int y = 0; y < lines; y++) begin
        send_line(y);
      end
    endtask

    // whole swath with a beat every cycle; the stats header is hand-checked
    task swath(int lines);
      swath_start();
      send_lines(lines);
      swath_end();
      hand_lines_valid = 1'b1;
      hand_lines       = lines;
    endtask

    // idle until the engine and the result stream are quiet
    task wait_quiet();
      longint start;
      start = cycle;
      while (model.state != STATE_IDLE || model.stats_pending || model.status_pending
             || model.results.size() > 0) begin
        send(idle_beat());
        if (cycle - start > TURNAROUND_MAX + 200) begin
          fail("engine or result stream not quiet");
          return;
        end
      end
    endtask

    // idle until the engine has sent the given number of packet words
    task wait_stats_words(int words);
      longint start;
      start = cycle;
      while (!(stats_open && stats_index >= words)) begin
        send(idle_beat());
        if (cycle - start > TURNAROUND_MAX + 200) begin
          fail($sformatf("statistics word %0d never seen", words));
          return;
        end
      end
    endtask

    function int segments_used();
      int used;
      used = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (model.last_count[s] > 0) used++;
      end
      return used;
    endfunction

    task expect_counters(int drop, int framing, int overrun);
      if (model.drop_count != drop || model.framing_count != framing || model.overrun_count != overrun) begin
        fail($sformatf("model counters drop %0d framing %0d overrun %0d, by hand %0d %0d %0d",
                       model.drop_count, model.framing_count, model.overrun_count, drop, framing, overrun));
      end
      hand_checks++;
    endtask

    // sends STATUS and waits for its word, then compares it with hand counts
    task check_status(int drop, int framing, int overrun);
      int words;
      expect_counters(drop, framing, overrun);
      while (model.status_pending) send(idle_beat());
      words = status_words;
      status();
      repeat (40) begin
        if (status_words != words) break;
        send(idle_beat());
      end
      if (status_words == words) begin
        fail("status word never seen");
      end else if (status_seen !== {WORD_STATUS, 6'd0, 10'(drop), 10'(framing), 10'(overrun)}) begin
        fail($sformatf("status word %s, by hand drop %0d framing %0d overrun %0d",
                       word_text(status_seen), drop, framing, overrun));
      end
    endtask

    // ====================================================================
    // Configuration sets
    // ====================================================================

    longint texture_var_edge [VAR_EDGES] = '{30, 60, 100, 150, 220, 300, 400, 520, 680, 900,
                                             1200, 1600, 2200, 3000, 4200};
    longint texture_con_edge [CON_EDGES] = '{20, 40, 70, 120, 250, 600, 1500};
    longint texture_hom_edge [HOM_EDGES] = '{800, 2000, 4000, 7000, 10000, 13000, 16500};

    // Variance edges are given as pixel variances (V = 2401 x variance).
    // Payload bits above each register are random and must be ignored.
    task texture_edges(logic [7:0] mask, int spread);
      longint value;
      for (int i = 0; i < VAR_EDGES; i++) begin
        value = 2401 * (texture_var_edge[i] + random_range(0, spread));
        cfg_write(mask, ADDR_VAR_EDGE + 8'(i), {4'(random32()), 28'(value)});
      end
      for (int i = 0; i < CON_EDGES; i++) begin
        value = texture_con_edge[i] + random_range(0, spread / 4);
        cfg_write(mask, ADDR_CON_EDGE + 8'(i), {17'(random32()), 15'(value)});
      end
      for (int i = 0; i < HOM_EDGES; i++) begin
        value = texture_hom_edge[i] + random_range(0, spread);
        cfg_write(mask, ADDR_HOM_EDGE + 8'(i), {17'(random32()), 15'(value)});
      end
    endtask

    function logic [63:0] random_row();
      return random64();
    endfunction

    function logic [63:0] fill_row(int segment);
      logic [63:0] row;
      for (int n = 0; n < 16; n++) row[4 * n +: 4] = 4'(segment);
      return row;
    endfunction

    task random_tables();
      for (int k = 0; k < TAPS; k++) begin
        for (int r = 0; r < 64; r++) begin
          table_write(8'(1 << k), r, random_row());
        end
      end
    endtask

    task fill_tables(logic [7:0] mask, int segment);
      for (int r = 0; r < 64; r++) begin
        table_write(mask, r, fill_row(segment));
      end
    endtask

    // A sweep block is a checkerboard of 128 + A and 128 - A with A = 8 x bin,
    // so a window inside one block has V = 49 x S2 - S1^2 = 2400 x A^2 whatever
    // its phase. Variance edge i sits at A = 8 x i + 4, halfway between bins,
    // which puts bin j at v = j. Contrast and homogeneity edges keep their
    // reset value, so code[9:6] = v and table row r serves bin r / 4.
    task sweep_edges();
      longint amplitude;
      for (int i = 0; i < VAR_EDGES; i++) begin
        amplitude = SWEEP_STEP * i + SWEEP_STEP / 2;
        cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i), 32'(2400 * amplitude * amplitude));
      end
    endtask

    task sweep_tables();
      for (int k = 0; k < TAPS; k++) begin
        for (int r = 0; r < 64; r++) begin
          table_write(8'(1 << k), r, fill_row(sweep_segment(k, r / 4)));
        end
      end
    endtask

    // ====================================================================
    // Runs
    // ====================================================================

    // sustained workload, three swaths of twelve lines
    task run_workload();
      real    rate;
      real    best;
      longint beats;
      junk_fields = 1'b0;
      random_tables();
      texture_edges(8'hFF, 0);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      idle(30);
      best = 0.0;
      for (int s = 0; s < 3; s++) begin
        swath_start();
        stretch_first   = cycle + 1;
        stretch_last    = cycle + 12 * LINE_PIXELS;
        stretch_matched = 0;
        send_lines(12);
        stretch_last = cycle;
        swath_end();
        hand_lines_valid = 1'b1;
        hand_lines       = 12;
        wait_quiet();
        beats = 12 * LINE_PIXELS;
        rate  = 8.0 * real'(beats) / real'(stretch_last - stretch_first + 1)
                * real'(stretch_matched) / real'(240 * 6);
        if (s == 0 || rate < best) best = rate;
        $display("bench: workload swath %0d used %0d segments", s, segments_used());
      end
      $display("FIGURE pixels_per_cycle %0.3f", best);
      $display("FIGURE latency_cycles %0d", latency_seen);
      $display("FIGURE turnaround_cycles %0d", turnaround_max_seen);
      idle(40);
    endtask

    // back-to-back updates of one or two segments
    task run_same_segment();
      texture_edges(8'hFF, 0);

      // every window in segment 5, extreme differences
      fill_tables(8'hFF, 5);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_EXTREME;
      swath(8);
      if (model.last_count[5] != 2 * 240 * TAPS) begin
        fail($sformatf("model counts %0d windows in segment 5, by hand %0d", model.last_count[5], 2 * 240 * TAPS));
      end
      wait_quiet();

      // one segment per tile, fixed difference 255
      for (int k = 0; k < TAPS; k++) begin
        fill_tables(8'(1 << k), 2 * k + 1);
      end
      diff_mode  = DIFF_FIXED;
      diff_value = 255;
      swath(8);
      for (int k = 0; k < TAPS; k++) begin
        if (model.last_count[2 * k + 1] != 480 || model.last_sum[2 * k + 1] != 480 * 255) begin
          fail($sformatf("model segment %0d count %0d sum %0d, by hand 480 and %0d", 2 * k + 1,
                         model.last_count[2 * k + 1], model.last_sum[2 * k + 1], 480 * 255));
        end
      end
      wait_quiet();
      diff_value = -256;
      swath(7);
      wait_quiet();

      // two segments by contrast: flat stretches in 3, texture in 12
      fill_tables(8'hFF, 12);
      table_write(8'hFF, 0, (fill_row(12) & ~64'hF) | 64'd3);
      cfg_write(8'hFF, ADDR_CON_EDGE, 32'd1);
      for (int i = 1; i < CON_EDGES; i++) cfg_write(8'hFF, ADDR_CON_EDGE + 8'(i), 32'h7FFF);
      for (int i = 0; i < VAR_EDGES; i++) cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i), 32'hFFFFFFF);
      for (int i = 0; i < HOM_EDGES; i++) cfg_write(8'hFF, ADDR_HOM_EDGE + 8'(i), 32'h7FFF);
      pattern   = PATTERN_BLOCKS;
      diff_mode = DIFF_RANDOM;
      swath(9);
      wait_quiet();

      // flags against the published mean and limit of both segments
      diff_mode = DIFF_WIDE;
      swath(8);
      wait_quiet();
    endtask

    // line and swath boundaries, DR-2, DR-3 and DR-6
    task run_boundaries();
      int drops;

      // edges and table for the hand figures above
      cfg_write(8'hFF, ADDR_VAR_EDGE + 0, 32'd38234700);
      cfg_write(8'hFF, ADDR_VAR_EDGE + 1, 32'd38234701);
      cfg_write(8'hFF, ADDR_CON_EDGE + 0, 32'd1);
      cfg_write(8'hFF, ADDR_CON_EDGE + 1, 32'd100);
      cfg_write(8'hFF, ADDR_CON_EDGE + 2, 32'd9000);
      cfg_write(8'hFF, ADDR_CON_EDGE + 3, 32'd9450);
      cfg_write(8'hFF, ADDR_CON_EDGE + 4, 32'd9451);
      cfg_write(8'hFF, ADDR_CON_EDGE + 5, 32'd11025);
      cfg_write(8'hFF, ADDR_CON_EDGE + 6, 32'd20000);
      cfg_write(8'hFF, ADDR_HOM_EDGE + 0, 32'd10794);
      cfg_write(8'hFF, ADDR_HOM_EDGE + 1, 32'd10795);
      cfg_write(8'hFF, ADDR_HOM_EDGE + 2, 32'd10801);
      random_tables();
      drops = 0;

      // DR-3: gaps longer than every drain before SWATH_START
      idle(80);
      pattern   = PATTERN_STRIPES;
      diff_mode = DIFF_RANDOM;
      swath_start();
      idle(80);

      // DR-3: gap before a line, DR-6: packets and gaps inside lines
      for (int y = 0; y < 9; y++) begin
        if (y == 7) idle(80);
        for (int x = 0; x < LINE_PIXELS; x++) begin
          if (y >= 6 && x == 3) status();
          if (y >= 6 && x == 9) begin
            cfg_write(8'hFF, ADDR_CON_EDGE, 32'd0);
            drops++;
          end
          if (y >= 6 && x == 10) begin
            packet(8'h00, 8'hFF, 8'h00, 64'd0);
            drops++;
          end
          if (y >= 6 && x == 40) idle(3);
          if (y >= 6 && x == 120) begin
            table_write(8'hFF, 6, 64'd0);
            drops++;
          end
          if (y == 6 && x == 245) idle(25);
          send_pixel(y, x);
        end
      end
      swath_end();
      hand_lines_valid = 1'b1;
      hand_lines       = 9;
      wait_quiet();
      check_status(drops, 0, 0);

      // DR-2: step from 255 to 0 across every line start
      pattern = PATTERN_STEP;
      swath(8);
      wait_quiet();

      // DR-3: gaps between packets and before SWATH_START, then a swath
      // at the first IDLE cycle
      cfg_write(8'h0F, ADDR_LIMIT_FLOOR, 32'd20);
      idle(80);
      table_write(8'h01, 0, random_row());
      idle(80);
      status();
      idle(80);
      pattern = PATTERN_TEXTURE;
      texture_edges(8'hFF, 0);
      idle(80);
      swath(7);
      wait_quiet();
      swath(7);
      while (model.state != STATE_IDLE) send(idle_beat());
      swath_start();
      send_lines(7);
      swath_end();
      wait_quiet();

      // six lines give no result, a partial line after line 6 gives some
      swath(6);
      wait_quiet();
      swath(0);
      wait_quiet();
      swath_start();
      send_lines(6);
      for (int x = 0; x < 100; x++) send_pixel(6, x);
      swath_end();
      wait_quiet();
      swath_start();
      send_lines(7);
      for (int x = 0; x < 5; x++) send_pixel(7, x);
      idle(60);
      for (int x = 5; x < 200; x++) send_pixel(7, x);
      swath_end();
      wait_quiet();
    endtask

    // every beat in every state, DR-1, framing, masks, counter saturation
    task run_packets();
      int     drop;
      int     framing;
      int     overrun;
      longint end_cycle;

      random_tables();
      texture_edges(8'hFF, 0);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      drop    = 0;
      framing = 0;
      overrun = 0;

      // IDLE
      send(pixel_beat(0, 0, 1'b0));
      overrun++;
      swath_end();
      drop++;
      foreach (texture_amplitude[i]) begin
        packet(8'(random_range(6, 255)), 8'hFF, 8'h80, 64'd1);
        drop++;
      end
      packet(8'h00, 8'hFF, 8'h80, 64'd1);
      drop++;
      cfg_write(8'h00, ADDR_LIMIT_SCALE, 32'd40);
      cfg_write(8'hFF, 8'h0F, 32'd0);
      cfg_write(8'hFF, 8'h17, 32'd0);
      cfg_write(8'hFF, 8'h1F, 32'd0);
      cfg_write(8'hFF, 8'h40, 32'd0);
      cfg_write(8'hFF, 8'h7F, 32'd0);
      cfg_write(8'hFF, 8'h82, 32'd0);
      cfg_write(8'hFF, 8'hFF, 32'd0);
      check_status(drop, framing, overrun);

      // OPEN, with framing errors on both sides of position 245
      swath_start();
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < LINE_PIXELS; x++) begin
          if (y == 6 && x == 50) begin
            cfg_write(8'hFF, ADDR_VAR_EDGE, 32'd0);
            table_write(8'hFF, 1, 64'd0);
            swath_start();
            packet(8'hA5, 8'hFF, 8'h00, 64'd0);
            status();
            drop += 4;
          end
          if (y == 6 && (x == 100 || x == 245)) begin
            send(pixel_beat(y, x, x != LINE_PIXELS - 1));
            hand_check(y, x);
            framing++;
          end else begin
            send_pixel(y, x);
          end
        end
      end

      // DR-1: table writes in each cycle n+1 to n+25 after SWATH_END
      swath_end();
      end_cycle = cycle;
      for (int i = 1; i <= 25; i++) begin
        table_write(8'hFF, i, random_row());
        if (cycle - end_cycle != i) fail("DR-1 table write not in its cycle");
        if (i < DRAIN) drop++;
      end
      // DRAIN and BUSY refusals
      wait_stats_words(3);
      send(pixel_beat(0, 0, 1'b0));
      swath_start();
      swath_end();
      packet(8'h77, 8'hFF, 8'h00, 64'd0);
      overrun++;
      drop += 3;
      wait_quiet();
      check_status(drop, framing, overrun);

      // DR-1: configuration writes in each cycle n+1 to n+25
      swath(7);
      end_cycle = cycle;
      for (int i = 1; i <= 25; i++) begin
        case (i % 3)
          0: cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i % VAR_EDGES), 32'(2401 * random_range(20, 4000)));
          1: cfg_write(8'hFF, ADDR_CON_EDGE + 8'(i % CON_EDGES), 32'(random_range(10, 1500)));
          default: cfg_write(8'hFF, ADDR_HOM_EDGE + 8'(i % HOM_EDGES), 32'(random_range(500, 17000)));
        endcase
        if (cycle - end_cycle != i) fail("DR-1 configuration write not in its cycle");
        if (i < DRAIN) drop++;
      end
      // DRAIN refusals of every other kind
      wait_quiet();
      check_status(drop, framing, overrun);
      swath(7);
      end_cycle = cycle;
      send(pixel_beat(0, 0, 1'b0));
      swath_start();
      swath_end();
      packet(8'h06, 8'hFF, 8'h00, 64'd0);
      status();
      overrun++;
      drop += 3;
      if (cycle - end_cycle >= DRAIN) fail("DRAIN refusals sent too late");
      wait_quiet();
      check_status(drop, framing, overrun);

      // tile masks on tables and edges, then a swath that reads them
      table_write(8'h01, 3, random_row());
      table_write(8'h80, 4, random_row());
      table_write(8'h5A, 5, random_row());
      table_write(8'h00, 6, random_row());
      cfg_write(8'h0F, ADDR_CON_EDGE + 2, 32'd10);
      cfg_write(8'hA0, ADDR_VAR_EDGE + 3, 32'd0);
      cfg_write(8'h00, ADDR_HOM_EDGE + 6, 32'd0);
      cfg_write(8'h00, ADDR_LIMIT_FLOOR, 32'd3);
      swath(7);
      wait_quiet();

      // counters saturate at 1023
      for (int i = 0; i < 1030; i++) begin
        packet(8'(random_range(6, 255)), 8'hFF, 8'h00, 64'd0);
      end
      for (int i = 0; i < 1030; i++) begin
        send(pixel_beat(0, i % LINE_PIXELS, 1'b0));
      end
      swath_start();
      for (int y = 0; y < 5; y++) begin
        for (int x = 0; x < LINE_PIXELS; x++) begin
          send(pixel_beat(y, x, 1'b1));
        end
      end
      swath_end();
      wait_quiet();
      check_status(1023, 1023, 1023);
      packet(8'hFF, 8'hFF, 8'h00, 64'd0);
      check_status(1023, 1023, 1023);
    endtask

    // statistics engine: publish, DR-5 and the three second-review cases
    task run_statistics();
      longint end_cycle;
      int     packets;
      int     words;
      int     drop;
      int     overrun;

      random_tables();
      texture_edges(8'hFF, 0);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;

      // publish, then flags against the published limits
      swath(8);
      wait_quiet();
      swath(7);
      wait_quiet();

      // DR-5: scale and floor written during a turnaround, first BUSY cycle
      // and again halfway through the packet
      swath(7);
      end_cycle = cycle;
      while (cycle < end_cycle + DRAIN - 1) send(idle_beat());
      cfg_write(8'h00, ADDR_LIMIT_SCALE, 32'd20);
      cfg_write(8'h00, ADDR_LIMIT_FLOOR, 32'd3);
      wait_stats_words(1 + 2 * SEGMENTS);
      cfg_write(8'h00, ADDR_LIMIT_SCALE, 32'd100);
      cfg_write(8'h00, ADDR_LIMIT_FLOOR, 32'd50);
      if (model.last_scale != 48 || model.last_floor != 8) begin
        fail("DR-5 packet not computed with scale 48 and floor 8");
      end
      wait_quiet();
      swath(7);
      if (model.last_scale != 100 || model.last_floor != 50) begin
        fail("DR-5 next packet not computed with scale 100 and floor 50");
      end
      wait_quiet();

      // case (a): 900 differences of 41 and 100 of 40 in segment 1
      cfg_write(8'h00, ADDR_LIMIT_SCALE, 32'd48);
      cfg_write(8'h00, ADDR_LIMIT_FLOOR, 32'd8);
      for (int i = 0; i < VAR_EDGES; i++) cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i), 32'hFFFFFFF);
      for (int i = 0; i < CON_EDGES; i++) cfg_write(8'hFF, ADDR_CON_EDGE + 8'(i), 32'h7FFF);
      for (int i = 0; i < HOM_EDGES; i++) cfg_write(8'hFF, ADDR_HOM_EDGE + 8'(i), 32'h7FFF);
      cfg_write(8'h01, ADDR_CON_EDGE, 32'd1);
      fill_tables(8'hFF, 2);
      table_write(8'h01, 0, (fill_row(2) & ~64'hF) | 64'd1);
      pattern     = PATTERN_CASE_A;
      diff_mode   = DIFF_CASE_A;
      case_a_sent = 0;
      swath(11);
      if (case_a_sent != 1000 || model.last_count[1] != 1000 || model.last_sum[1] != 40900
          || model.last_sumsq[1] != 1672900 || model.last_mean[1] != 40 || model.last_limit[1] != 8) begin
        fail($sformatf("case (a) model: count %0d sum %0d sumsq %0d mean %0d limit %0d",
                       model.last_count[1], model.last_sum[1], model.last_sumsq[1],
                       model.last_mean[1], model.last_limit[1]));
      end
      hand_checks++;
      wait_quiet();

      // case (a), later differences: 60 is flagged, 48 is not
      diff_mode   = DIFF_PROBE;
      probe_index = 0;
      swath(7);
      if (probe_index != 200) fail("case (a) probes not all sent");
      wait_quiet();

      // case (c): STATUS during the packet, twice, and STATUS during DRAIN
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      random_tables();
      swath(7);
      end_cycle = cycle;
      words = status_words;
      idle(4);
      status();
      while (status_words == words) send(idle_beat());
      if (status_left_cycle != end_cycle + LATENCY) begin
        fail($sformatf("status word after SWATH_END left at cycle %0d, expected %0d",
                       status_left_cycle, end_cycle + LATENCY));
      end
      wait_stats_words(2);
      words = status_words;
      status();
      idle(3);
      status();
      packets = stats_packets;
      while (stats_packets == packets) send(idle_beat());
      wait_quiet();
      if (status_words != words + 1 || status_left_cycle <= stats_last_cycle) begin
        fail("case (c) status word not alone after the packet's last word");
      end

      // case (b): SWATH_START in BUSY, its pixels and SWATH_END refused
      drop    = model.drop_count;
      overrun = model.overrun_count;
      swath(7);
      end_cycle = cycle;
      while (cycle < end_cycle + DRAIN) send(idle_beat());
      if (model.state != STATE_BUSY) fail("case (b) SWATH_START not in BUSY");
      swath_start();
      send_lines(2);
      swath_end();
      wait_quiet();
      check_status(drop + 2, 0, overrun + 2 * LINE_PIXELS);
      swath(7);
      wait_quiet();

      // unused segments, and segment 15 alone in some tiles
      fill_tables(8'h0F, 15);
      fill_tables(8'hF0, 0);
      diff_mode = DIFF_WIDE;
      swath(7);
      wait_quiet();
      swath(7);
      wait_quiet();
    endtask

    // resets alone, in traffic, at minimum length, and DR-4
    task run_reset();
      beat_t after;

      // reset alone
      idle(20);
      reset_idle(RESET_MIN);
      idle(10);
      check_status(0, 0, 0);

      // publish, open a swath, idle past every drain, reset (DR-4)
      random_tables();
      texture_edges(8'hFF, 0);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      swath(8);
      wait_quiet();
      swath_start();
      send_lines(3);
      idle(200);
      reset_pulse(RESET_MIN, 1'b0, idle_beat());

      // every segment of every tile tested against limit 1023 and counted
      // from zero; the first accepted beat is a configuration write
      texture_edges(8'hFF, 0);
      diff_mode = DIFF_WIDE;
      swath(8);
      wait_quiet();
      if (segments_used() < SEGMENTS) begin
        fail($sformatf("DR-4 swath used %0d segments only", segments_used()));
      end
      check_status(0, 0, 0);

      // reset in the middle of a line; beat after rst_n rises is ignored,
      // a pixel in the first accepted cycle is an overrun
      texture_edges(8'hFF, 0);
      diff_mode = DIFF_RANDOM;
      swath_start();
      send_lines(7);
      for (int x = 0; x < 77; x++) send_pixel(7, x);
      reset_pulse(RESET_MIN, 1'b1, packet_beat(OP_STATUS, 8'hFF, 8'h00, 64'd0));
      send(pixel_beat(0, 0, 1'b0));
      idle(20);
      check_status(0, 0, 1);

      // ignored SWATH_START, then a SWATH_START in the first accepted cycle
      after = packet_beat(OP_SWATH_START, 8'hFF, 8'h00, 64'd0);
      reset_pulse(RESET_MIN, 1'b1, after);
      for (int x = 0; x < 10; x++) send_pixel(0, x);
      check_status(0, 0, 10);
      reset_pulse(RESET_MIN, 1'b0, packet_beat(OP_CFG_WRITE, 8'hFF, ADDR_LIMIT_FLOOR, 64'd500));
      swath_start();
      send_lines(8);
      swath_end();
      wait_quiet();
      if (model.last_floor != 8) fail("LIMIT_FLOOR written in the cycle after reset was taken by the model");

      // reset in DRAIN, in BUSY halfway through the packet, with STATUS waiting
      swath(7);
      idle(5);
      reset_idle(RESET_MIN);
      check_status(0, 0, 0);
      swath(7);
      wait_stats_words(30);
      status();
      reset_idle(RESET_MIN + 3);
      check_status(0, 0, 0);

      // reset with pixels in flight, then a swath from the first cycle
      swath_start();
      send_lines(7);
      reset_pulse(RESET_MIN, 1'b1, idle_beat());
      swath_start();
      send_lines(7);
      swath_end();
      wait_quiet();

      // tables written just before a reset are loaded again
      random_tables();
      reset_idle(20);
      random_tables();
      texture_edges(8'hFF, 0);
      swath(7);
      wait_quiet();
    endtask

    // Swath that must leave at least sumsq_floor, and one window, in segment
    // sweep_segment(k, v) of every tile k, for every bin v or for one bin.
    task covered_swath(int lines, int bin, longint sumsq_floor);
      int     segment;
      int     pairs;
      longint least_count;
      longint least_sumsq;
      swath_start();
      send_lines(lines);
      pairs       = 0;
      least_count = -1;
      least_sumsq = -1;
      for (int k = 0; k < TAPS; k++) begin
        for (int v = 0; v < SWEEP_BINS; v++) begin
          segment = sweep_segment(k, v);
          if ((bin >= 0 && v != bin) || segment >= SEGMENTS) continue;
          if (model.seg_count[k][segment] == 0 || model.seg_sumsq[k][segment] < sumsq_floor) begin
            fail($sformatf("swath left tile %0d segment %0d with count %0d and sumsq %0d, needs %0d",
                           k, segment, model.seg_count[k][segment], model.seg_sumsq[k][segment],
                           sumsq_floor));
          end
          if (least_count < 0 || model.seg_count[k][segment] < least_count) begin
            least_count = model.seg_count[k][segment];
          end
          if (least_sumsq < 0 || model.seg_sumsq[k][segment] < least_sumsq) begin
            least_sumsq = model.seg_sumsq[k][segment];
          end
          pairs++;
        end
      end
      $display("bench: swath of %0d lines filled %0d tile segments, least count %0d, least sumsq %0d",
               lines, pairs, least_count, least_sumsq);
      swath_end();
      hand_lines_valid = 1'b1;
      hand_lines       = lines;
    endtask

    // every tile fills every segment, which is read, cleared and read again
    task run_segments();
      sweep_tables();
      sweep_edges();
      cfg_write(8'h00, ADDR_LIMIT_SCALE, 32'd24);

      // full-scale differences take the sumsq of every pair past bit 23
      pattern   = PATTERN_SWEEP;
      diff_mode = DIFF_SIGNS;
      covered_swath(21, -1, 64'd1 << 23);
      wait_quiet();

      // new content in every pair, flagged against the published limits
      diff_mode = DIFF_SEGMENT;
      covered_swath(10, -1, 0);
      wait_quiet();
      covered_swath(8, -1, 0);
      wait_quiet();

      // one segment per tile past bit 27 of sumsq, at v = 0 and at v = 15
      pattern    = PATTERN_FLAT;
      diff_mode  = DIFF_HEAVY;
      diff_value = -256;
      covered_swath(15, 0, 64'd1 << 27);
      wait_quiet();
      for (int i = 0; i < VAR_EDGES; i++) cfg_write(8'hFF, ADDR_VAR_EDGE + 8'(i), 32'd0);
      diff_value = 255;
      covered_swath(15, SWEEP_BINS - 1, 64'd1 << 27);
      wait_quiet();

      // a swath without lines reads every entry cleared
      swath(0);
      wait_quiet();
    endtask

    // configuration, one swath, then exactly 10,000 idle cycles
    task run_idle();
      real start_ns;
      junk_fields = 1'b0;
      random_tables();
      texture_edges(8'hFF, 0);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      swath(7);
      wait_quiet();
      idle(64);
      send(idle_beat());
      start_ns = $realtime - period_ns / 2.0;
      repeat (9999) send(idle_beat());
      send(idle_beat());
      $display("FIGURE idle_start_ns %0.3f", start_ns);
      $display("FIGURE idle_end_ns %0.3f", $realtime - period_ns / 2.0);
      check_status(0, 0, 0);
    endtask

    // random traffic, packets and resets
    task run_random();
      int          lines;
      int          choice;
      int          swaths;
      logic [7:0]  opcode;
      logic [7:0]  mask;
      logic [7:0]  address;
      logic [63:0] row;

      random_tables();
      texture_edges(8'hFF, 400);
      swaths = 5;
      for (int s = 0; s < swaths; s++) begin
        pattern   = (random32() % 4 == 0) ? PATTERN_BLOCKS : PATTERN_TEXTURE;
        diff_mode = (random32() % 3 == 0) ? DIFF_WIDE : DIFF_RANDOM;

        // IDLE traffic
        repeat (random_range(1, 12)) begin
          mask    = 8'(random32());
          address = 8'(random_range(0, 31));
          row     = random_row();
          case (random32() % 7)
            0: cfg_write(mask, address, 32'(2401 * random_range(20, 5000)));
            1: cfg_write(mask, address | 8'h10, 32'(random_range(0, 20000)));
            2: table_write(mask, int'(address), row);
            3: cfg_write(8'h00, 8'h80 | (address & 8'h01), row[31:0]);
            4: status();
            5: send(pixel_beat(0, 0, 1'b0));
            default: idle(random_range(1, 40));
          endcase
        end

        swath_start();
        lines = random_range(6, 9);
        for (int y = 0; y < lines; y++) begin
          for (int x = 0; x < LINE_PIXELS; x++) begin
            choice = random_range(0, 511);
            if (choice < 8) idle(random_range(1, 30));
            else if (choice < 10) status();
            else if (choice < 12) begin
              opcode  = 8'(random_range(1, 255));
              mask    = 8'(random32());
              address = 8'(random32());
              row     = random_row();
              packet(opcode, mask, address, row);
            end
            if (choice == 20) send(pixel_beat(y, x, random32() % 2));
            else send_pixel(y, x);
          end
        end
        swath_end();

        // turnaround traffic
        idle(random_range(0, 30));
        repeat (random_range(1, 6)) begin
          mask    = 8'(random32());
          address = 8'(random_range(0, 31));
          row     = random_row();
          case (random32() % 5)
            0: cfg_write(mask, address, 32'(2401 * random_range(20, 5000)));
            1: table_write(mask, int'(address), row);
            2: status();
            3: send(pixel_beat(0, 0, 1'b0));
            default: idle(random_range(1, 200));
          endcase
        end

        // an occasional reset anywhere in the turnaround
        if (random32() % 3 == 0) begin
          idle(random_range(0, 300));
          lines = random_range(RESET_MIN, 14);
          reset_pulse(lines, 1'b1, idle_beat());
          random_tables();
          texture_edges(8'hFF, 400);
        end
        wait_quiet();
      end
      status();
      wait_quiet();
    endtask

    // STATUS inside a line, each followed by an idle gap while the line's
    // results still leave
    task run_status_gap();
      int gaps [4] = '{1, 2, 16, 30};
      fill_tables(8'hFF, 6);
      pattern   = PATTERN_TEXTURE;
      diff_mode = DIFF_RANDOM;
      swath_start();
      send_lines(WINDOW - 1);
      for (int x = 0; x < LINE_PIXELS; x++) begin
        if (x % 60 == 20) begin
          status();
          idle(gaps[x / 60]);
        end
        send_pixel(WINDOW - 1, x);
      end
      status();
      idle(30);
      swath_end();
      wait_quiet();
    endtask

    // ====================================================================
    // Main sequence
    // ====================================================================

    function new(virtual txc_tb_pins pins, real period_ns);
      this.pins      = pins;
      this.period_ns = period_ns;
      model          = new();
    endfunction

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("failures=%d", failure_limit));
      random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      void'(random32());

      case (test_name)
        "idle":     cycle_limit = 40000;
        "packets":  cycle_limit = 60000;
        default:    cycle_limit = 80000;
      endcase

      // power-up reset, longer than the minimum
      junk_fields = 1'b1;
      reset_idle(10);
      idle(5);

      case (test_name)
        "workload":     run_workload();
        "same_segment": run_same_segment();
        "boundaries":   run_boundaries();
        "packets":      run_packets();
        "statistics":   run_statistics();
        "reset":        run_reset();
        "idle":         run_idle();
        "segments":     run_segments();
        "random":       run_random();
        "status_gap":   run_status_gap();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_quiet();
      idle(30);
      if (model.unknown_reads != 0) begin
        fail($sformatf("stimulus read %0d unloaded table rows", model.unknown_reads));
      end
      $display("bench: test %s, %0d pixel results, %0d statistics packets, %0d status words, %0d hand checks",
               test_name, pixel_results, stats_packets, status_words, hand_checks);
      stop_run();
    endtask

  endclass

endpackage

// ======================================================================
// Top
// ======================================================================

module txc_tb;

  import txc_bench_pkg::*;

  logic       clk = 1'b0;
  logic [7:0] scan_out;
  real        period_ns = 1.0;
  txc_bench   bench;

  txc_tb_pins pins (.clk(clk));

  // The bench writes the pins through the interface just after the
  // falling edge. The design's inputs are copied from there into module
  // variables an eighth of a period later, well before the rising edge:
  // the simulator of the sign-off gate runs left some combinational logic
  // that read interface variables written from the class at its settle
  // value (the routed top's decode of tap_data[131:128] never followed
  // the pins), and module variables have no such case.
  logic         rst_n     = 1'b0;
  logic         tap_valid = 1'b0;
  logic         tap_pkt   = 1'b0;
  logic         tap_last  = 1'b0;
  logic [135:0] tap_data  = '0;

  always @(negedge clk) begin
    #(period_ns / 8.0);
    rst_n     = pins.rst_n;
    tap_valid = pins.tap_valid;
    tap_pkt   = pins.tap_pkt;
    tap_last  = pins.tap_last;
    tap_data  = pins.tap_data;
  end

  txc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .tap_pkt   (tap_pkt),
    .tap_last  (tap_last),
    .tap_data  (tap_data),
    .res_valid (pins.res_valid),
    .res_pkt   (pins.res_pkt),
    .res_last  (pins.res_last),
    .res_data  (pins.res_data),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // scenario
  initial begin
    bench = new(pins, period_ns);
    bench.run();
  end

  // watchdog on the free-running clock
  initial begin
    longint edges;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      if (bench != null && !bench.finished && edges > bench.cycle_limit + 100) begin
        $display("BENCH FAIL: watchdog at cycle %0d", edges);
        $error("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
