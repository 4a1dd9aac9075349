// ----------------------------------------------------------------------
// txc_model.sv: untimed reference model of the classifier
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package txc_model_pkg;

  // ====================================================================
  // Constants of the specification
  // ====================================================================

  // The build size is the only figure taken from the design, so that a
  // changed design constant cannot move the model with it.
  localparam int SEGMENTS = txc_pkg::SEGMENTS;

  localparam int TAPS           = 8;
  localparam int LINE_PIXELS    = 246;
  localparam int WINDOW         = 7;
  localparam int ROW_BUFFERS    = 7;
  localparam int LATENCY        = 17;
  localparam int DRAIN          = 20;
  localparam int TURNAROUND_MAX = 2500;
  localparam int RESET_MIN      = 8;

  localparam logic [7:0] OP_CFG_WRITE   = 8'h01;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h02;
  localparam logic [7:0] OP_SWATH_START = 8'h03;
  localparam logic [7:0] OP_SWATH_END   = 8'h04;
  localparam logic [7:0] OP_STATUS      = 8'h05;

  localparam logic [7:0] ADDR_VAR_EDGE    = 8'h00;
  localparam logic [7:0] ADDR_CON_EDGE    = 8'h10;
  localparam logic [7:0] ADDR_HOM_EDGE    = 8'h18;
  localparam logic [7:0] ADDR_LIMIT_SCALE = 8'h80;
  localparam logic [7:0] ADDR_LIMIT_FLOOR = 8'h81;
  localparam int         VAR_EDGES        = 15;
  localparam int         CON_EDGES        = 7;
  localparam int         HOM_EDGES        = 7;

  localparam int RESET_LIMIT_SCALE = 48;
  localparam int RESET_LIMIT_FLOOR = 8;

  localparam logic [3:0] WORD_STATISTICS = 4'h1;
  localparam logic [3:0] WORD_STATUS     = 4'h2;

  localparam int COUNT_BITS = 24;
  localparam int SUM_BITS   = 33;
  localparam int SUMSQ_BITS = 40;

  typedef enum int {
    STATE_IDLE,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_BUSY
  } swath_state_t;

  // one predicted pixel result word
  typedef struct {
    longint      beat_cycle;
    logic [39:0] data;
    bit          last;
    int          line;
    int          position;
  } pixel_result_t;

  // window figures of one lane
  typedef struct {
    longint s1;
    longint s2;
    longint v;
    longint c;
    longint h;
    int     code;
  } window_t;

  // ====================================================================
  // Statistics arithmetic
  // ====================================================================

  localparam longint COUNT_MAX   = (64'sd1 <<< COUNT_BITS) - 1;
  localparam longint SUM_MAX     = (64'sd1 <<< (SUM_BITS - 1)) - 1;
  localparam longint SUM_MIN     = -(64'sd1 <<< (SUM_BITS - 1));
  localparam longint SUMSQ_MAX   = (64'sd1 <<< SUMSQ_BITS) - 1;
  localparam longint VAR_MAX     = (64'sd1 <<< 20) - 1;
  localparam int     COUNTER_MAX = 1023;
  localparam int     LINE_MAX    = 65535;

  function automatic longint integer_sqrt(longint value);
    longint root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root = root + 1;
    end
    return root;
  endfunction

  // mean and limit of one merged segment
  function automatic void segment_figures(
    input  longint count,
    input  longint sum,
    input  longint sumsq,
    input  int     scale,
    input  int     floor_value,
    output int     mean,
    output int     limit
  );
    longint mean_wide;
    longint residual;
    longint variance;
    longint sigma;
    longint scaled;

    if (count == 0) begin
      mean  = 0;
      limit = 1023;
      return;
    end

    // division in SystemVerilog truncates toward zero
    mean_wide = sum / count;
    residual  = sumsq - 2 * mean_wide * sum + count * mean_wide * mean_wide;
    if (residual < 0) begin
      residual = 0;
    end
    variance = residual / count;
    if (variance > VAR_MAX) begin
      variance = VAR_MAX;
    end
    sigma  = integer_sqrt(variance);
    scaled = (longint'(scale) * sigma) >>> 4;
    if (scaled < floor_value) begin
      scaled = floor_value;
    end
    if (scaled > 1023) begin
      scaled = 1023;
    end
    mean  = int'(mean_wide);
    limit = int'(scaled);
  endfunction

  // ====================================================================
  // Classifier model
  // ====================================================================

  class txc_model;

    // swath state and position
    swath_state_t state;
    longint       swath_end_cycle;
    int           x;
    int           y;
    int           w;

    // counters
    int drop_count;
    int framing_count;
    int overrun_count;

    // top registers
    int limit_scale;
    int limit_floor;

    // tile registers
    longint var_edge [TAPS][VAR_EDGES];
    longint con_edge [TAPS][CON_EDGES];
    longint hom_edge [TAPS][HOM_EDGES];

    // segment tables, kept over reset
    logic [63:0] table_row   [TAPS][64];
    bit          table_known [TAPS][64];
    longint      table_cycle [TAPS][64];

    // segment files
    longint seg_count [TAPS][SEGMENTS];
    longint seg_sum   [TAPS][SEGMENTS];
    longint seg_sumsq [TAPS][SEGMENTS];
    int     seg_mean  [TAPS][SEGMENTS];
    int     seg_limit [TAPS][SEGMENTS];

    // row buffers
    byte unsigned rows [TAPS][ROW_BUFFERS][LINE_PIXELS];

    // predicted output
    pixel_result_t results[$];
    logic [39:0]   stats_words[$];
    bit            stats_pending;
    longint        stats_from;
    bit            status_pending;
    logic [39:0]   status_word;
    longint        status_from;

    // figures of the last statistics packet
    longint last_count [SEGMENTS];
    longint last_sum   [SEGMENTS];
    longint last_sumsq [SEGMENTS];
    int     last_mean  [SEGMENTS];
    int     last_limit [SEGMENTS];
    int     last_scale;
    int     last_floor;

    // figures of the last window of each lane
    window_t last_window [TAPS];
    int      unknown_reads;

    int hom_term [16];

    // activity of the last beat stepped, read by the gate and load enable checks
    longint     beat_cycle = -1;
    bit         beat_pixel;
    bit         beat_window;
    logic [7:0] beat_config;
    bit         beat_swath_end;
    bit         beat_status;

    function new();
      for (int e = 0; e < 16; e++) begin
        hom_term[e] = 256 / (1 + e * e);
      end
      for (int k = 0; k < TAPS; k++) begin
        for (int r = 0; r < 64; r++) begin
          table_row[k][r]   = 'x;
          table_known[k][r] = 1'b0;
          table_cycle[k][r] = -1000;
        end
      end
      unknown_reads = 0;
      reset(0);
    endfunction

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------

    // Table rows written shortly before the reset are marked unknown,
    // because a write still in flight may or may not reach the macro.
    function void reset(longint cycle);
      state           = STATE_IDLE;
      swath_end_cycle = 0;
      x               = 0;
      y               = 0;
      w               = 0;
      drop_count      = 0;
      framing_count   = 0;
      overrun_count   = 0;
      limit_scale     = RESET_LIMIT_SCALE;
      limit_floor     = RESET_LIMIT_FLOOR;
      for (int k = 0; k < TAPS; k++) begin
        for (int i = 0; i < VAR_EDGES; i++) var_edge[k][i] = 28'hFFFFFFF;
        for (int i = 0; i < CON_EDGES; i++) con_edge[k][i] = 15'h7FFF;
        for (int i = 0; i < HOM_EDGES; i++) hom_edge[k][i] = 15'h7FFF;
        for (int s = 0; s < SEGMENTS; s++) begin
          seg_count[k][s] = 0;
          seg_sum[k][s]   = 0;
          seg_sumsq[k][s] = 0;
          seg_mean[k][s]  = 0;
          seg_limit[k][s] = 1023;
        end
        for (int r = 0; r < 64; r++) begin
          if (table_cycle[k][r] >= cycle - 8) begin
            table_known[k][r] = 1'b0;
          end
        end
      end
      results.delete();
      stats_words.delete();
      stats_pending  = 1'b0;
      status_pending = 1'b0;
      status_word    = '0;
    endfunction

    // ------------------------------------------------------------------
    // One beat at the tap pins
    // ------------------------------------------------------------------

    function void step(longint cycle, bit valid, bit packet, bit last, logic [135:0] data);
      beat_cycle     = cycle;
      beat_pixel     = 1'b0;
      beat_window    = 1'b0;
      beat_config    = '0;
      beat_swath_end = 1'b0;
      beat_status    = 1'b0;
      if (state == STATE_DRAIN && cycle >= swath_end_cycle + DRAIN) begin
        state = STATE_BUSY;
      end
      if (!valid) begin
        return;
      end
      if (packet) begin
        take_packet(cycle, data);
      end else begin
        take_pixel(cycle, last, data);
      end
    endfunction

    // the bench reports the cycle of the last statistics word
    function void end_turnaround();
      state         = STATE_IDLE;
      stats_pending = 1'b0;
      stats_words.delete();
    endfunction

    function void status_sent();
      status_pending = 1'b0;
    endfunction

    function automatic int saturate_counter(int value);
      return (value >= COUNTER_MAX) ? COUNTER_MAX : value + 1;
    endfunction

    function void count_drop();
      drop_count = saturate_counter(drop_count);
    endfunction

    // ------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------

    function void take_packet(longint cycle, logic [135:0] data);
      logic [7:0]  opcode;
      logic [7:0]  mask;
      logic [7:0]  address;
      logic [63:0] payload;
      bit          configurable;

      opcode       = data[135:128];
      mask         = data[127:120];
      address      = data[119:112];
      payload      = data[63:0];
      configurable = (state == STATE_IDLE) || (state == STATE_BUSY);

      case (opcode)
        OP_CFG_WRITE: begin
          if (configurable) begin
            write_register(mask, address, payload[31:0]);
            beat_config = address[7] ? 8'd0 : mask;
          end else begin
            count_drop();
          end
        end
        OP_TABLE_WRITE: begin
          if (configurable) begin
            for (int k = 0; k < TAPS; k++) begin
              if (mask[k]) begin
                table_row[k][address[5:0]]   = payload;
                table_known[k][address[5:0]] = 1'b1;
                table_cycle[k][address[5:0]] = cycle;
              end
            end
          end else begin
            count_drop();
          end
        end
        OP_SWATH_START: begin
          if (state == STATE_IDLE) begin
            state = STATE_OPEN;
            x     = 0;
            y     = 0;
            w     = 0;
          end else begin
            count_drop();
          end
        end
        OP_SWATH_END: begin
          if (state == STATE_OPEN) begin
            state           = STATE_DRAIN;
            swath_end_cycle = cycle;
            beat_swath_end  = 1'b1;
            run_statistics(cycle);
          end else begin
            count_drop();
          end
        end
        OP_STATUS: begin
          if (!status_pending) begin
            beat_status    = 1'b1;
            status_pending = 1'b1;
            status_from    = cycle + 2;
            status_word    = {WORD_STATUS, 6'd0, 10'(drop_count), 10'(framing_count),
                              10'(overrun_count)};
          end
        end
        default: begin
          count_drop();
        end
      endcase
    endfunction

    function void write_register(logic [7:0] mask, logic [7:0] address, logic [31:0] value);
      if (address >= 8'h80) begin
        if (address == ADDR_LIMIT_SCALE) limit_scale = int'(value[7:0]);
        if (address == ADDR_LIMIT_FLOOR) limit_floor = int'(value[9:0]);
        return;
      end
      for (int k = 0; k < TAPS; k++) begin
        if (!mask[k]) continue;
        if (address >= ADDR_VAR_EDGE && address < ADDR_VAR_EDGE + VAR_EDGES) begin
          var_edge[k][address - ADDR_VAR_EDGE] = longint'(value[27:0]);
        end
        if (address >= ADDR_CON_EDGE && address < ADDR_CON_EDGE + CON_EDGES) begin
          con_edge[k][address - ADDR_CON_EDGE] = longint'(value[14:0]);
        end
        if (address >= ADDR_HOM_EDGE && address < ADDR_HOM_EDGE + HOM_EDGES) begin
          hom_edge[k][address - ADDR_HOM_EDGE] = longint'(value[14:0]);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Pixels
    // ------------------------------------------------------------------

    function void take_pixel(longint cycle, bit last, logic [135:0] data);
      pixel_result_t result;
      logic [39:0]   word;

      if (state != STATE_OPEN) begin
        overrun_count = saturate_counter(overrun_count);
        return;
      end
      if (last != (x == LINE_PIXELS - 1)) begin
        framing_count = saturate_counter(framing_count);
      end
      beat_pixel = 1'b1;

      for (int k = 0; k < TAPS; k++) begin
        rows[k][w][x] = data[17 * k +: 8];
      end

      // classify and test every lane
      if (y >= WINDOW - 1 && x >= WINDOW - 1) begin
        beat_window = 1'b1;
        word = '0;
        for (int k = 0; k < TAPS; k++) begin
          word[5 * k +: 5] = classify(k, $signed(data[17 * k + 8 +: 9]));
        end
        result.beat_cycle = cycle;
        result.data       = word;
        result.last       = (x == LINE_PIXELS - 1);
        result.line       = y;
        result.position   = x;
        results.push_back(result);
      end

      // advance position
      if (x == LINE_PIXELS - 1) begin
        x = 0;
        if (y < LINE_MAX) y = y + 1;
        w = (w + 1) % ROW_BUFFERS;
      end else begin
        x = x + 1;
      end
    endfunction

    // window figures of lane k; row r of the window is line y-6+r
    function window_t window_figures(int k);
      window_t     figures;
      int          pixel [WINDOW][WINDOW];
      int          level [WINDOW][WINDOW];
      int          buffer;
      int          difference;

      for (int r = 0; r < WINDOW; r++) begin
        buffer = (w + ROW_BUFFERS - (WINDOW - 1) + r) % ROW_BUFFERS;
        for (int c = 0; c < WINDOW; c++) begin
          pixel[r][c] = int'(rows[k][buffer][x - (WINDOW - 1) + c]);
          level[r][c] = pixel[r][c] >> 4;
        end
      end

      figures.s1 = 0;
      figures.s2 = 0;
      figures.c  = 0;
      figures.h  = 0;
      for (int r = 0; r < WINDOW; r++) begin
        for (int c = 0; c < WINDOW; c++) begin
          figures.s1 += pixel[r][c];
          figures.s2 += pixel[r][c] * pixel[r][c];
        end
      end
      figures.v = 49 * figures.s2 - figures.s1 * figures.s1;

      // vertical pairs
      for (int c = 0; c < WINDOW; c++) begin
        for (int r = 0; r < WINDOW - 1; r++) begin
          difference = level[r][c] - level[r + 1][c];
          if (difference < 0) difference = -difference;
          figures.c += difference * difference;
          figures.h += hom_term[difference];
        end
      end

      // horizontal pairs
      for (int r = 0; r < WINDOW; r++) begin
        for (int c = 0; c < WINDOW - 1; c++) begin
          difference = level[r][c] - level[r][c + 1];
          if (difference < 0) difference = -difference;
          figures.c += difference * difference;
          figures.h += hom_term[difference];
        end
      end

      figures.code = code_of(k, figures.v, figures.c, figures.h);
      return figures;
    endfunction

    function int code_of(int k, longint v, longint c, longint h);
      int v_count;
      int c_count;
      int h_count;
      v_count = 0;
      c_count = 0;
      h_count = 0;
      for (int i = 0; i < VAR_EDGES; i++) if (var_edge[k][i] <= v) v_count++;
      for (int i = 0; i < CON_EDGES; i++) if (con_edge[k][i] <= c) c_count++;
      for (int i = 0; i < HOM_EDGES; i++) if (hom_edge[k][i] <= h) h_count++;
      return (v_count << 6) | (c_count << 3) | h_count;
    endfunction

    // segment, flag and update of lane k; returns {flag, segment}
    function logic [4:0] classify(int k, int difference);
      window_t  figures;
      int       segment;
      int       row;
      int       deviation;
      bit       flag;

      figures        = window_figures(k);
      last_window[k] = figures;
      row            = figures.code >> 4;
      if (!table_known[k][row]) begin
        unknown_reads++;
      end
      segment = int'(table_row[k][row][4 * (figures.code & 15) +: 4]);

      if (segment >= SEGMENTS) begin
        return {1'b0, 4'(segment)};
      end

      deviation = difference - seg_mean[k][segment];
      if (deviation < 0) deviation = -deviation;
      flag = (deviation > seg_limit[k][segment]);

      seg_count[k][segment] = seg_count[k][segment] + 1;
      if (seg_count[k][segment] > COUNT_MAX) seg_count[k][segment] = COUNT_MAX;
      seg_sum[k][segment] = seg_sum[k][segment] + difference;
      if (seg_sum[k][segment] > SUM_MAX) seg_sum[k][segment] = SUM_MAX;
      if (seg_sum[k][segment] < SUM_MIN) seg_sum[k][segment] = SUM_MIN;
      seg_sumsq[k][segment] = seg_sumsq[k][segment] + difference * difference;
      if (seg_sumsq[k][segment] > SUMSQ_MAX) seg_sumsq[k][segment] = SUMSQ_MAX;

      return {flag, 4'(segment)};
    endfunction

    // ------------------------------------------------------------------
    // Statistics engine
    // ------------------------------------------------------------------

    // Merge, clear and publish at SWATH_END, since no pixel can reach the
    // segment files again before the turnaround ends.
    function void run_statistics(longint cycle);
      longint count;
      longint sum;
      longint sumsq;
      int     mean;
      int     limit;

      stats_words.delete();
      stats_words.push_back({WORD_STATISTICS, 12'(SEGMENTS), 8'd0, 16'(y)});
      last_scale = limit_scale;
      last_floor = limit_floor;

      for (int s = 0; s < SEGMENTS; s++) begin
        count = 0;
        sum   = 0;
        sumsq = 0;
        for (int k = 0; k < TAPS; k++) begin
          count += seg_count[k][s];
          sum   += seg_sum[k][s];
          sumsq += seg_sumsq[k][s];
          seg_count[k][s] = 0;
          seg_sum[k][s]   = 0;
          seg_sumsq[k][s] = 0;
        end
        segment_figures(count, sum, sumsq, limit_scale, limit_floor, mean, limit);
        for (int k = 0; k < TAPS; k++) begin
          seg_mean[k][s]  = mean;
          seg_limit[k][s] = limit;
        end
        last_count[s] = count;
        last_sum[s]   = sum;
        last_sumsq[s] = sumsq;
        last_mean[s]  = mean;
        last_limit[s] = limit;

        stats_words.push_back({4'(s), 8'd0, 28'(count)});
        stats_words.push_back({4'd0, 36'(sum)});
        stats_words.push_back(sumsq[39:0]);
        stats_words.push_back({17'd0, sumsq[42:40], 10'(limit), 10'(mean)});
      end

      stats_pending = 1'b1;
      stats_from    = cycle + DRAIN;
    endfunction

  endclass

endpackage
