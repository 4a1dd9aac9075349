// ----------------------------------------------------------------------
// txc_top_statistics.sv: segment statistics merge, limits and packet
// ----------------------------------------------------------------------

module txc_top_statistics
  import txc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            busy,

  input  logic [7:0]                      limit_scale,
  input  logic [9:0]                      limit_floor,
  input  logic [15:0]                     lines,

  output logic                            stat_valid,
  output logic                            stat_write,
  output logic [3:0]                      stat_addr,
  output logic [19:0]                     stat_wdata,
  input  logic [TAPS-1:0][ENTRY_BITS-1:0] stat_rdata,

  output logic                            word_valid,
  output logic                            word_last,
  output logic [39:0]                     word
);

  // ----------------------------------------------------------------------
  // Segment program
  // ----------------------------------------------------------------------

  // Every segment takes the same steps whatever its data, so the turnaround has one length.
  localparam logic [6:0] STEP_READ        = 7'd0;
  localparam logic [6:0] STEP_SELECT      = 7'd3;
  localparam logic [6:0] STEP_ACCUMULATE  = 7'd4;
  localparam logic [6:0] STEP_MEAN_LOAD   = 7'd12;
  localparam logic [6:0] STEP_MEAN_CHECK  = 7'd13;
  localparam logic [6:0] STEP_MEAN_DIVIDE = 7'd14;
  localparam logic [6:0] STEP_MEAN        = 7'd24;
  localparam logic [6:0] STEP_PRODUCT     = 7'd25;
  localparam logic [6:0] STEP_VAR_LOAD    = 7'd35;
  localparam logic [6:0] STEP_VAR_CHECK   = 7'd36;
  localparam logic [6:0] STEP_VAR_DIVIDE  = 7'd37;
  localparam logic [6:0] STEP_ROOT_LOAD   = 7'd57;
  localparam logic [6:0] STEP_ROOT        = 7'd58;
  localparam logic [6:0] STEP_SCALE_LOAD  = 7'd68;
  localparam logic [6:0] STEP_SCALE       = 7'd69;
  localparam logic [6:0] STEP_PUBLISH     = 7'd79;
  localparam logic [6:0] STEP_WORD        = 7'd80;
  localparam logic [6:0] STEP_LAST        = 7'd83;

  localparam logic [3:0] LAST_SEGMENT = 4'(SEGMENTS - 1);

  logic       running;
  logic       finished;
  logic [3:0] segment;
  logic [6:0] step;
  logic       header;

  assign header = busy & ~running & ~finished;

  always_ff @(posedge clk) begin
    if (!reset_n || !busy) begin
      running <= 1'b0;
      finished <= 1'b0;
      segment <= '0;
      step <= '0;
    end else if (header) begin
      running <= 1'b1;
    end else if (running) begin
      if (step == STEP_LAST) begin
        step <= '0;
        if (segment == LAST_SEGMENT) begin
          running <= 1'b0;
          finished <= 1'b1;
        end else begin
          segment <= segment + 4'd1;
        end
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  logic at_read;
  logic at_select;
  logic at_accumulate;
  logic at_mean_load;
  logic at_mean_check;
  logic at_mean_divide;
  logic at_mean;
  logic at_product;
  logic at_var_load;
  logic at_var_check;
  logic at_var_divide;
  logic at_root_load;
  logic at_root;
  logic at_scale_load;
  logic at_scale;
  logic at_publish;
  logic at_word;

  assign at_read = running & (step == STEP_READ);
  assign at_select = running & (step >= STEP_SELECT) & (step < STEP_SELECT + 7'(TAPS));
  assign at_accumulate = running & (step >= STEP_ACCUMULATE) & (step < STEP_MEAN_LOAD);
  assign at_mean_load = running & (step == STEP_MEAN_LOAD);
  assign at_mean_check = running & (step == STEP_MEAN_CHECK);
  assign at_mean_divide = running & (step >= STEP_MEAN_DIVIDE) & (step < STEP_MEAN);
  assign at_mean = running & (step == STEP_MEAN);
  assign at_product = running & (step >= STEP_PRODUCT) & (step < STEP_VAR_LOAD);
  assign at_var_load = running & (step == STEP_VAR_LOAD);
  assign at_var_check = running & (step == STEP_VAR_CHECK);
  assign at_var_divide = running & (step >= STEP_VAR_DIVIDE) & (step < STEP_ROOT_LOAD);
  assign at_root_load = running & (step == STEP_ROOT_LOAD);
  assign at_root = running & (step >= STEP_ROOT) & (step < STEP_SCALE_LOAD);
  assign at_scale_load = running & (step == STEP_SCALE_LOAD);
  assign at_scale = running & (step >= STEP_SCALE) & (step < STEP_PUBLISH);
  assign at_publish = running & (step == STEP_PUBLISH);
  assign at_word = running & (step >= STEP_WORD);

  // limit settings of this turnaround
  logic [7:0] scale;
  logic [9:0] floor_limit;

  always_ff @(posedge clk) begin
    if (header) begin
      scale <= limit_scale;
      floor_limit <= limit_floor;
    end
  end

  // ----------------------------------------------------------------------
  // Statistics port
  // ----------------------------------------------------------------------

  logic [9:0] mean;
  logic [9:0] limit;
  logic [9:0] root;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_valid <= 1'b0;
      stat_write <= 1'b0;
    end else begin
      stat_valid <= at_read | at_publish;
      stat_write <= at_publish;
    end
  end

  always_ff @(posedge clk) begin
    if (at_read) begin
      stat_addr <= segment;
    end
  end

  always_ff @(posedge clk) begin
    if (at_publish) begin
      stat_wdata <= {limit, mean};
    end
  end

  // ----------------------------------------------------------------------
  // Merge of the eight tiles
  // ----------------------------------------------------------------------

  logic [2:0]                  tile_index;
  logic [ENTRY_BITS-1:0]       entry;
  logic [27:0]                 count_total;
  logic signed [35:0]          sum_total;
  logic [42:0]                 sumsq_total;

  // The entry is registered beside the engine, because the tiles lie far apart.
  always_ff @(posedge clk) begin
    if (at_read) begin
      tile_index <= '0;
    end else if (at_select) begin
      tile_index <= tile_index + 3'd1;
      entry <= stat_rdata[tile_index];
    end
  end

  always_ff @(posedge clk) begin
    if (at_read) begin
      count_total <= '0;
      sum_total <= '0;
      sumsq_total <= '0;
    end else if (at_accumulate) begin
      count_total <= count_total + 28'(entry[COUNT_BITS-1:0]);
      sum_total <= sum_total + 36'(signed'(entry[COUNT_BITS +: SUM_BITS]));
      sumsq_total <= sumsq_total + 43'(entry[COUNT_BITS+SUM_BITS +: SUMSQ_BITS]);
    end
  end

  // ----------------------------------------------------------------------
  // Mean
  // ----------------------------------------------------------------------

  logic        negative;
  logic        empty;
  logic [35:0] sum_magnitude;

  assign negative = sum_total[35];
  assign empty = count_total == '0;
  assign sum_magnitude = negative ? 36'(-sum_total) : 36'(sum_total);

  logic        divide_load;
  logic        divide_check;
  logic        divide_iterate;
  logic [28:0] dividend_high;
  logic [19:0] dividend_low;
  logic [19:0] quotient;
  logic [27:0] remainder;
  logic        overflow;
  logic [42:0] deviation;

  assign divide_load = at_mean_load | at_var_load;
  assign divide_check = at_mean_check | at_var_check;
  assign divide_iterate = at_mean_divide | at_var_divide;

  // The mean takes ten quotient bits and the variance twenty, both with overflow from the check.
  always_comb begin
    if (at_mean_load) begin
      dividend_high = 29'(sum_magnitude[35:10]);
      dividend_low = {sum_magnitude[9:0], 10'd0};
    end else begin
      dividend_high = 29'(deviation[42:20]);
      dividend_low = deviation[19:0];
    end
  end

  txc_top_divider u_divider (
    .clk           (clk),
    .load          (divide_load),
    .check         (divide_check),
    .iterate       (divide_iterate),
    .dividend_high (dividend_high),
    .dividend_low  (dividend_low),
    .divisor       (count_total),
    .quotient      (quotient),
    .remainder     (remainder),
    .overflow      (overflow)
  );

  // The mean saturates to its 10-bit field. It cannot exceed 256 in magnitude while the differences are 9 bits.
  logic [9:0] mean_magnitude;
  logic [9:0] mean_next;

  always_comb begin
    if (overflow || quotient[9:0] > (negative ? 10'd512 : 10'd511)) begin
      mean_magnitude = negative ? 10'd512 : 10'd511;
    end else begin
      mean_magnitude = quotient[9:0];
    end
    if (empty) begin
      mean_next = '0;
    end else if (negative) begin
      mean_next = -mean_magnitude;
    end else begin
      mean_next = mean_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (at_mean) begin
      mean <= mean_next;
    end
  end

  // ----------------------------------------------------------------------
  // Deviation and variance
  // ----------------------------------------------------------------------

  // Q - 2 mean S + N mean^2 equals Q - |mean| (|S| + r), with r the remainder of |S| / N.
  logic        multiply_load;
  logic        multiply_iterate;
  logic [35:0] multiplicand;
  logic [9:0]  multiplier;
  logic [45:0] product;

  assign multiply_load = at_mean | at_scale_load;
  assign multiply_iterate = at_product | at_scale;

  always_comb begin
    if (at_mean) begin
      multiplicand = sum_magnitude + 36'(remainder);
      multiplier = mean_magnitude;
    end else begin
      multiplicand = 36'(scale);
      multiplier = root;
    end
  end

  txc_top_multiplier u_multiplier (
    .clk          (clk),
    .load         (multiply_load),
    .iterate      (multiply_iterate),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  assign deviation = (46'(sumsq_total) >= product) ? sumsq_total - product[42:0] : '0;

  logic [19:0] variance;

  assign variance = overflow ? '1 : quotient;

  // ----------------------------------------------------------------------
  // Sigma and limit
  // ----------------------------------------------------------------------

  txc_top_square_root u_square_root (
    .clk      (clk),
    .load     (at_root_load),
    .iterate  (at_root),
    .radicand (variance),
    .root     (root)
  );

  logic [13:0] scaled;

  assign scaled = product[17:4];

  always_comb begin
    if (empty || scaled > 14'd1023) begin
      limit = 10'd1023;
    end else if (scaled < 14'(floor_limit)) begin
      limit = floor_limit;
    end else begin
      limit = scaled[9:0];
    end
  end

  // ----------------------------------------------------------------------
  // Packet words
  // ----------------------------------------------------------------------

  logic [1:0] word_index;

  assign word_index = 2'(step - STEP_WORD);

  always_comb begin
    word_valid = header | at_word;
    word_last = at_word & (step == STEP_LAST) & (segment == LAST_SEGMENT);
    case (word_index)
      2'd0: word = {4'(segment), 8'd0, count_total};
      2'd1: word = {4'd0, sum_total};
      2'd2: word = sumsq_total[39:0];
      default: word = {17'd0, sumsq_total[42:40], stat_wdata};
    endcase
    if (header) begin
      word = {WORD_STATISTICS, 12'(SEGMENTS), 8'd0, lines};
    end
  end

endmodule
