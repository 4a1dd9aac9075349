// ----------------------------------------------------------------------
// txc_tile_segment_file.sv: segment accumulators, mean and limit
// ----------------------------------------------------------------------

module txc_tile_segment_file
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_load,
  input  logic [3:0]            test_segment,
  output logic [9:0]            test_mean,
  output logic [9:0]            test_limit,
  input  logic                  update_enable,
  input  logic [3:0]            update_segment,
  input  logic [8:0]            update_difference,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [3:0]            access_segment,
  input  logic [19:0]           access_data,
  output logic [ENTRY_BITS-1:0] access_entry
);

  // entry layout, as on stat_rdata
  localparam int COUNT_LOW  = 0;
  localparam int SUM_LOW    = COUNT_BITS;
  localparam int SUMSQ_LOW  = COUNT_BITS + SUM_BITS;

  // select copies
  localparam int GROUP_BITS = 20;
  localparam int GROUPS     = (ENTRY_BITS + GROUP_BITS - 1) / GROUP_BITS;

  function automatic logic [SEGMENTS-1:0] decode(input logic enable, input logic [3:0] number);
    logic [SEGMENTS-1:0] select;
    for (int index = 0; index < SEGMENTS; index++) begin
      select[index] = enable && number == 4'(index);
    end
    return select;
  endfunction

  logic [ENTRY_BITS-1:0] entry [SEGMENTS];
  logic [9:0]            mean  [SEGMENTS];
  logic [9:0]            limit [SEGMENTS];

  // ======================================================================
  // R1: mean and limit for the test
  // ======================================================================

  logic [SEGMENTS-1:0] test_select;
  logic [9:0]          test_mean_read;
  logic [9:0]          test_limit_read;

  assign test_select = decode(1'b1, test_segment);

  always_comb begin
    test_mean_read  = '0;
    test_limit_read = '0;
    for (int index = 0; index < SEGMENTS; index++) begin
      test_mean_read  = test_mean_read | (mean[index] & {10{test_select[index]}});
      test_limit_read = test_limit_read | (limit[index] & {10{test_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (test_load) begin
      test_mean  <= test_mean_read;
      test_limit <= test_limit_read;
    end
  end

  // ======================================================================
  // Update stage registers
  // ======================================================================

  // The update select is held once per group of 20 entry bits, to split
  // its fanout in the loop. The copies are equal by design, so synthesis
  // must be told to keep them.
  logic [SEGMENTS-1:0] update_select [GROUPS];
  logic [8:0]          update_term;
  logic [16:0]         update_square;
  logic [8:0]          magnitude;

  assign magnitude = update_difference[8] ? 9'd0 - update_difference : update_difference;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset) begin
        update_select[group] <= '0;
      end else begin
        update_select[group] <= decode(update_enable, update_segment);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_enable) begin
      update_term   <= update_difference;
      update_square <= {8'd0, magnitude} * {8'd0, magnitude};
    end
  end

  // ======================================================================
  // R0: update read
  // ======================================================================

  logic [ENTRY_BITS-1:0] update_read;

  always_comb begin
    update_read = '0;
    for (int index = 0; index < SEGMENTS; index++) begin
      for (int position = 0; position < ENTRY_BITS; position++) begin
        update_read[position] = update_read[position] | (entry[index][position] & update_select[position / GROUP_BITS][index]);
      end
    end
  end

  // ======================================================================
  // Saturating adders
  // ======================================================================

  logic [COUNT_BITS-1:0] read_count;
  logic [SUM_BITS-1:0]   read_sum;
  logic [SUMSQ_BITS-1:0] read_sumsq;

  assign read_count = update_read[COUNT_LOW +: COUNT_BITS];
  assign read_sum   = update_read[SUM_LOW +: SUM_BITS];
  assign read_sumsq = update_read[SUMSQ_LOW +: SUMSQ_BITS];

  // count
  logic [COUNT_BITS:0]   count_added;
  logic [COUNT_BITS-1:0] count_next;

  assign count_added = {1'b0, read_count} + 1'b1;
  assign count_next  = count_added[COUNT_BITS] ? read_count : count_added[COUNT_BITS-1:0];

  // sum, signed
  logic [SUM_BITS-1:0] sum_added;
  logic                sum_overflow;
  logic [SUM_BITS-1:0] sum_next;

  assign sum_added    = read_sum + {{(SUM_BITS - 9){update_term[8]}}, update_term};
  assign sum_overflow = (read_sum[SUM_BITS-1] == update_term[8]) && (sum_added[SUM_BITS-1] != read_sum[SUM_BITS-1]);
  assign sum_next     = sum_overflow ? {read_sum[SUM_BITS-1], {(SUM_BITS - 1){~read_sum[SUM_BITS-1]}}} : sum_added;

  // sumsq
  logic [SUMSQ_BITS:0]   sumsq_added;
  logic [SUMSQ_BITS-1:0] sumsq_next;

  assign sumsq_added = {1'b0, read_sumsq} + {{(SUMSQ_BITS - 16){1'b0}}, update_square};
  assign sumsq_next  = sumsq_added[SUMSQ_BITS] ? {SUMSQ_BITS{1'b1}} : sumsq_added[SUMSQ_BITS-1:0];

  logic [ENTRY_BITS-1:0] update_next;

  assign update_next = {sumsq_next, sum_next, count_next};

  // ======================================================================
  // W0 and W1
  // ======================================================================

  logic [SEGMENTS-1:0] access_select;
  logic                access_read;

  assign access_select = decode(access_valid, access_segment);
  assign access_read   = access_valid & ~access_write;

  // clear wins over the update
  always_ff @(posedge clk) begin
    for (int index = 0; index < SEGMENTS; index++) begin
      if (reset || (access_read && access_select[index])) begin
        entry[index] <= '0;
      end else begin
        for (int position = 0; position < ENTRY_BITS; position++) begin
          if (update_select[position / GROUP_BITS][index]) begin
            entry[index][position] <= update_next[position];
          end
        end
      end
    end
  end

  // publish
  always_ff @(posedge clk) begin
    for (int index = 0; index < SEGMENTS; index++) begin
      if (reset) begin
        mean[index]  <= '0;
        limit[index] <= '1;
      end else if (access_write && access_select[index]) begin
        limit[index] <= access_data[19:10];
        mean[index]  <= access_data[9:0];
      end
    end
  end

  // ======================================================================
  // R2: statistics read
  // ======================================================================

  logic [ENTRY_BITS-1:0] access_read_data;

  always_comb begin
    access_read_data = '0;
    for (int index = 0; index < SEGMENTS; index++) begin
      access_read_data = access_read_data | (entry[index] & {ENTRY_BITS{access_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_entry <= '0;
    end else if (access_read) begin
      access_entry <= access_read_data;
    end
  end

endmodule
