// ----------------------------------------------------------------------
// txc_top_results.sv: result register and packet word merge
// ----------------------------------------------------------------------

module txc_top_results
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  reset_n,

  input  logic                  column_last,
  input  logic [TAPS-1:0]       flag_valid,
  input  logic [TAPS-1:0]       flag_value,
  input  logic [TAPS-1:0][3:0]  flag_seg,

  input  logic                  statistics_valid,
  input  logic                  statistics_last,
  input  logic [39:0]           statistics_word,
  output logic                  statistics_done,

  input  logic                  status_pending,
  input  logic [29:0]           status_counters,
  output logic                  status_sent,

  output logic                  res_valid,
  output logic                  res_pkt,
  output logic                  res_last,
  output logic [39:0]           res_data
);

  localparam int LAST_DELAY = LATENCY - 4;

  // ----------------------------------------------------------------------
  // Line end delay
  // ----------------------------------------------------------------------

  // The tile returns no position, so the line end travels beside it for the tile's depth.
  logic [LAST_DELAY-1:0] line_last;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      line_last <= '0;
    end else begin
      line_last <= {line_last[LAST_DELAY-2:0], column_last};
    end
  end

  // ----------------------------------------------------------------------
  // Word selection
  // ----------------------------------------------------------------------

  logic                  pixel_result;
  logic                  statistics_open;
  logic [TAPS-1:0][4:0]  lanes;

  // Statistics words and pixel results never meet, because the turnaround starts after the drain.
  assign pixel_result = flag_valid[0];
  assign status_sent = status_pending & ~pixel_result & ~statistics_valid & ~statistics_open;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      lanes[k] = {flag_value[k], flag_seg[k]};
    end
  end

  // ----------------------------------------------------------------------
  // Output valid bits
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_pkt <= 1'b0;
      res_last <= 1'b0;
      statistics_done <= 1'b0;
    end else begin
      res_valid <= rst_n & (pixel_result | statistics_valid | status_sent);
      res_pkt <= ~pixel_result & (statistics_valid | status_sent);
      res_last <= pixel_result ? line_last[LAST_DELAY-1] : (statistics_valid ? statistics_last : status_sent);
      statistics_done <= statistics_valid & statistics_last;
    end
  end

  // ----------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------

  logic [39:0] result_word;

  always_ff @(posedge gated_clk) begin
    if (pixel_result) begin
      result_word <= lanes;
    end else if (statistics_valid) begin
      result_word <= statistics_word;
    end else if (status_sent) begin
      result_word <= {WORD_STATUS, 6'd0, status_counters};
    end
  end

  // the word register is gated, so clear the port between words
  assign res_data = result_word & {40{res_valid}};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      statistics_open <= 1'b0;
    end else if (statistics_valid) begin
      statistics_open <= ~statistics_last;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The reset register starts unknown, so the pin's own level also holds
  // the checks off until the first reset has reached every tile.
  tile_lockstep: assert property (@(posedge clk) disable iff (!rst_n || !reset_n) flag_valid == {TAPS{flag_valid[0]}});
  statistics_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(pixel_result && statistics_valid));

endmodule
