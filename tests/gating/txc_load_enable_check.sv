// ----------------------------------------------------------------------
// txc_load_enable_check.sv: window path load enables in the RTL
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The registers are read through the RTL hierarchy, so this check runs on
// the RTL only and stays out of the sign-off's benches.
module txc_load_enable_check
  import txc_model_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  localparam int HISTORY      = 32;
  localparam int SUMS_EDGE    = 7;
  localparam int COMPARE_EDGE = 10;
  localparam int RESET_QUIET  = 16;

  // ====================================================================
  // Observed registers
  // ====================================================================

  logic [TAPS-1:0][13:0]          window_sum;
  logic [TAPS-1:0][21:0]          window_square_sum;
  logic [TAPS-1:0][14:0]          window_contrast;
  logic [TAPS-1:0][14:0]          window_homogeneity;
  logic [TAPS-1:0][VAR_EDGES-1:0] variance_passed;
  logic [TAPS-1:0][CON_EDGES-1:0] contrast_passed;
  logic [TAPS-1:0][HOM_EDGES-1:0] homogeneity_passed;

  assign window_sum[0]         = dut.u_tile0.u_window_sums.window_sum;
  assign window_sum[1]         = dut.u_tile1.u_window_sums.window_sum;
  assign window_sum[2]         = dut.u_tile2.u_window_sums.window_sum;
  assign window_sum[3]         = dut.u_tile3.u_window_sums.window_sum;
  assign window_sum[4]         = dut.u_tile4.u_window_sums.window_sum;
  assign window_sum[5]         = dut.u_tile5.u_window_sums.window_sum;
  assign window_sum[6]         = dut.u_tile6.u_window_sums.window_sum;
  assign window_sum[7]         = dut.u_tile7.u_window_sums.window_sum;

  assign window_square_sum[0]  = dut.u_tile0.u_window_sums.window_square_sum;
  assign window_square_sum[1]  = dut.u_tile1.u_window_sums.window_square_sum;
  assign window_square_sum[2]  = dut.u_tile2.u_window_sums.window_square_sum;
  assign window_square_sum[3]  = dut.u_tile3.u_window_sums.window_square_sum;
  assign window_square_sum[4]  = dut.u_tile4.u_window_sums.window_square_sum;
  assign window_square_sum[5]  = dut.u_tile5.u_window_sums.window_square_sum;
  assign window_square_sum[6]  = dut.u_tile6.u_window_sums.window_square_sum;
  assign window_square_sum[7]  = dut.u_tile7.u_window_sums.window_square_sum;

  assign window_contrast[0]    = dut.u_tile0.u_window_sums.window_contrast;
  assign window_contrast[1]    = dut.u_tile1.u_window_sums.window_contrast;
  assign window_contrast[2]    = dut.u_tile2.u_window_sums.window_contrast;
  assign window_contrast[3]    = dut.u_tile3.u_window_sums.window_contrast;
  assign window_contrast[4]    = dut.u_tile4.u_window_sums.window_contrast;
  assign window_contrast[5]    = dut.u_tile5.u_window_sums.window_contrast;
  assign window_contrast[6]    = dut.u_tile6.u_window_sums.window_contrast;
  assign window_contrast[7]    = dut.u_tile7.u_window_sums.window_contrast;

  assign window_homogeneity[0] = dut.u_tile0.u_window_sums.window_homogeneity;
  assign window_homogeneity[1] = dut.u_tile1.u_window_sums.window_homogeneity;
  assign window_homogeneity[2] = dut.u_tile2.u_window_sums.window_homogeneity;
  assign window_homogeneity[3] = dut.u_tile3.u_window_sums.window_homogeneity;
  assign window_homogeneity[4] = dut.u_tile4.u_window_sums.window_homogeneity;
  assign window_homogeneity[5] = dut.u_tile5.u_window_sums.window_homogeneity;
  assign window_homogeneity[6] = dut.u_tile6.u_window_sums.window_homogeneity;
  assign window_homogeneity[7] = dut.u_tile7.u_window_sums.window_homogeneity;

  assign variance_passed[0]    = dut.u_tile0.u_quantizer.variance_passed;
  assign variance_passed[1]    = dut.u_tile1.u_quantizer.variance_passed;
  assign variance_passed[2]    = dut.u_tile2.u_quantizer.variance_passed;
  assign variance_passed[3]    = dut.u_tile3.u_quantizer.variance_passed;
  assign variance_passed[4]    = dut.u_tile4.u_quantizer.variance_passed;
  assign variance_passed[5]    = dut.u_tile5.u_quantizer.variance_passed;
  assign variance_passed[6]    = dut.u_tile6.u_quantizer.variance_passed;
  assign variance_passed[7]    = dut.u_tile7.u_quantizer.variance_passed;

  assign contrast_passed[0]    = dut.u_tile0.u_quantizer.contrast_passed;
  assign contrast_passed[1]    = dut.u_tile1.u_quantizer.contrast_passed;
  assign contrast_passed[2]    = dut.u_tile2.u_quantizer.contrast_passed;
  assign contrast_passed[3]    = dut.u_tile3.u_quantizer.contrast_passed;
  assign contrast_passed[4]    = dut.u_tile4.u_quantizer.contrast_passed;
  assign contrast_passed[5]    = dut.u_tile5.u_quantizer.contrast_passed;
  assign contrast_passed[6]    = dut.u_tile6.u_quantizer.contrast_passed;
  assign contrast_passed[7]    = dut.u_tile7.u_quantizer.contrast_passed;

  assign homogeneity_passed[0] = dut.u_tile0.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[1] = dut.u_tile1.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[2] = dut.u_tile2.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[3] = dut.u_tile3.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[4] = dut.u_tile4.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[5] = dut.u_tile5.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[6] = dut.u_tile6.u_quantizer.homogeneity_passed;
  assign homogeneity_passed[7] = dut.u_tile7.u_quantizer.homogeneity_passed;

  // ====================================================================
  // Windows of recent beats
  // ====================================================================

  longint  beat_tag     [HISTORY];
  bit      beat_window  [HISTORY];
  window_t beat_figures [HISTORY][TAPS];

  longint edge_number   = 0;
  longint quiet_until   = 0;
  longint window_loads  = 0;
  longint compare_loads = 0;

  function automatic void report(string message);
    txc_tb.bench.fail($sformatf("load enables: edge %0d: %s", edge_number, message));
  endfunction

  function automatic bit window_at(longint cycle);
    return cycle >= 0 && beat_tag[cycle % HISTORY] == cycle && beat_window[cycle % HISTORY];
  endfunction

  // Each edge records whether the beat that it sampled completed a window.
  // A reset aborts every window, and the registers are unspecified from
  // the edge that samples rst_n low until 16 edges after the first edge
  // that samples it high.
  function automatic void record_beat(longint cycle);
    int slot;
    slot = int'(cycle % HISTORY);
    beat_tag[slot]    = cycle;
    beat_window[slot] = 1'b0;

    if (!rst_n) quiet_until = cycle + 1 + 1 + RESET_QUIET;
    if (txc_tb.bench.model.beat_cycle != cycle || !rst_n) return;

    beat_window[slot] = txc_tb.bench.model.beat_window;
    if (beat_window[slot]) begin
      for (int k = 0; k < TAPS; k++) begin
        beat_figures[slot][k] = txc_tb.bench.model.last_window[k];
      end
    end
  endfunction

  // ====================================================================
  // Check
  // ====================================================================

  logic [TAPS-1:0][13:0]          last_sum;
  logic [TAPS-1:0][21:0]          last_square_sum;
  logic [TAPS-1:0][14:0]          last_contrast;
  logic [TAPS-1:0][14:0]          last_homogeneity;
  logic [TAPS-1:0][VAR_EDGES-1:0] last_variance_passed;
  logic [TAPS-1:0][CON_EDGES-1:0] last_contrast_passed;
  logic [TAPS-1:0][HOM_EDGES-1:0] last_homogeneity_passed;

  function automatic string sums_text(longint s1, longint s2, longint c, longint h);
    return $sformatf("S1 %0d S2 %0d C %0d H %0d", s1, s2, c, h);
  endfunction

  // Window sums load at edge 7 and compare bits at edge 10 after a beat
  // that completes a window, and hold at every other edge.
  function automatic void check_registers(longint e, bit quiet);
    bit      sums_load;
    bit      compares_load;
    window_t figures;
    int      variance_count;
    int      contrast_count;
    int      homogeneity_count;

    sums_load     = window_at(e - SUMS_EDGE);
    compares_load = window_at(e - COMPARE_EDGE);

    for (int k = 0; k < TAPS; k++) begin
      if (!quiet) begin

        // window sums
        if (sums_load) begin
          figures = beat_figures[(e - SUMS_EDGE) % HISTORY][k];
          if (window_sum[k] !== 14'(figures.s1) || window_square_sum[k] !== 22'(figures.s2)
              || window_contrast[k] !== 15'(figures.c) || window_homogeneity[k] !== 15'(figures.h)) begin
            report($sformatf("tile %0d window sums of the beat in cycle %0d: expected %s, seen %s", k, e - SUMS_EDGE,
                             sums_text(figures.s1, figures.s2, figures.c, figures.h),
                             sums_text(window_sum[k], window_square_sum[k], window_contrast[k],
                                       window_homogeneity[k])));
          end
        end else if (window_sum[k] !== last_sum[k] || window_square_sum[k] !== last_square_sum[k]
                     || window_contrast[k] !== last_contrast[k] || window_homogeneity[k] !== last_homogeneity[k]) begin
          report($sformatf("tile %0d window sums loaded with no window: held %s, seen %s", k,
                           sums_text(last_sum[k], last_square_sum[k], last_contrast[k], last_homogeneity[k]),
                           sums_text(window_sum[k], window_square_sum[k], window_contrast[k],
                                     window_homogeneity[k])));
        end

        // edge compare bits
        if (compares_load) begin
          figures           = beat_figures[(e - COMPARE_EDGE) % HISTORY][k];
          variance_count    = $countones(variance_passed[k]);
          contrast_count    = $countones(contrast_passed[k]);
          homogeneity_count = $countones(homogeneity_passed[k]);
          if (variance_count != (figures.code >> 6) || contrast_count != ((figures.code >> 3) & 7)
              || homogeneity_count != (figures.code & 7)) begin
            report($sformatf("tile %0d edge compares of the beat in cycle %0d: expected code %03h, seen %0d %0d %0d edges passed",
                             k, e - COMPARE_EDGE, figures.code, variance_count, contrast_count, homogeneity_count));
          end
        end else if (variance_passed[k] !== last_variance_passed[k] || contrast_passed[k] !== last_contrast_passed[k]
                     || homogeneity_passed[k] !== last_homogeneity_passed[k]) begin
          report($sformatf("tile %0d edge compares loaded with no window: held %h %h %h, seen %h %h %h", k,
                           last_variance_passed[k], last_contrast_passed[k], last_homogeneity_passed[k],
                           variance_passed[k], contrast_passed[k], homogeneity_passed[k]));
        end
      end

      last_sum[k]                = window_sum[k];
      last_square_sum[k]         = window_square_sum[k];
      last_contrast[k]           = window_contrast[k];
      last_homogeneity[k]        = window_homogeneity[k];
      last_variance_passed[k]    = variance_passed[k];
      last_contrast_passed[k]    = contrast_passed[k];
      last_homogeneity_passed[k] = homogeneity_passed[k];
    end

    if (!quiet && sums_load) window_loads++;
    if (!quiet && compares_load) compare_loads++;
  endfunction

  // ====================================================================
  // Sequence
  // ====================================================================

  // Registers are read a quarter period after each rising edge, when the
  // bench has stepped the model for the beat that the edge sampled.
  initial begin
    for (int slot = 0; slot < HISTORY; slot++) beat_tag[slot] = -1;
  end

  always @(posedge clk) begin
    #(txc_tb.period_ns / 4.0);
    edge_number = txc_tb.bench.cycle + 1;
    record_beat(edge_number - 1);
    check_registers(edge_number, edge_number <= quiet_until);
  end

  // A run that ends without a load has not tested the enables.
  final begin
    if (window_loads == 0 || compare_loads == 0) begin
      $error("BENCH FAIL: load enable check saw %0d window loads and %0d compare loads", window_loads, compare_loads);
    end
  end

endmodule

bind txc_tb txc_load_enable_check u_load_enable_check (
  .clk   (clk),
  .rst_n (rst_n)
);
