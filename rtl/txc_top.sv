// ----------------------------------------------------------------------
// txc_top.sv: classifier top with feeder, tables and statistics
// ----------------------------------------------------------------------

module txc_top
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tap_valid,
  input  logic         tap_pkt,
  input  logic         tap_last,
  input  logic [135:0] tap_data,

  output logic         res_valid,
  output logic         res_pkt,
  output logic         res_last,
  output logic [39:0]  res_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  logic feeder_enable;
  logic results_enable;
  logic statistics_enable;
  logic feeder_clk;
  logic results_clk;
  logic statistics_clk;

  txc_clock_gate u_feeder_gate (
    .clk         (clk),
    .enable      (feeder_enable),
    .test_enable (scan_en),
    .gated_clk   (feeder_clk)
  );

  txc_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_enable),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  txc_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_enable),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  // ----------------------------------------------------------------------
  // Packet decoder
  // ----------------------------------------------------------------------

  logic [135:0]  tap_register;
  logic          pixel_valid;
  logic          pixel_window;
  logic          pixel_last;
  logic [7:0]    pixel_address;
  logic [6:0]    pixel_rotation;
  logic [7:0]    cfg_valid;
  logic [7:0]    packet_address;
  logic [63:0]   packet_data;
  logic [7:0]    table_write;
  logic [7:0]    limit_scale;
  logic [9:0]    limit_floor;
  logic [15:0]   lines;
  logic          busy;
  logic          statistics_done;
  logic          status_pending;
  logic [29:0]   status_counters;
  logic          status_sent;

  txc_top_decoder u_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_n           (reset_n),
    .tap_valid         (tap_valid),
    .tap_pkt           (tap_pkt),
    .tap_last          (tap_last),
    .tap_data          (tap_data),
    .tap_register      (tap_register),
    .pixel_valid       (pixel_valid),
    .pixel_window      (pixel_window),
    .pixel_last        (pixel_last),
    .pixel_address     (pixel_address),
    .pixel_rotation    (pixel_rotation),
    .cfg_valid         (cfg_valid),
    .packet_address    (packet_address),
    .packet_data       (packet_data),
    .table_write       (table_write),
    .limit_scale       (limit_scale),
    .limit_floor       (limit_floor),
    .lines             (lines),
    .busy              (busy),
    .statistics_done   (statistics_done),
    .status_pending    (status_pending),
    .status_counters   (status_counters),
    .status_sent       (status_sent),
    .feeder_enable     (feeder_enable),
    .results_enable    (results_enable),
    .statistics_enable (statistics_enable)
  );

  // ----------------------------------------------------------------------
  // Row buffers
  // ----------------------------------------------------------------------

  logic [ROW_BUFFERS-1:0][63:0] buffer_data;
  logic [63:0]                  reference_pixels;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      reference_pixels[8*k +: 8] = tap_register[17*k +: 8];
    end
  end

  // One buffer takes the new line while the other six are read at the same position.
  for (genvar b = 0; b < ROW_BUFFERS; b++) begin : gen_row_buffer
    txc_row_buffer u_row_buffer (
      .clk        (feeder_clk),
      .enable     (pixel_valid),
      .write      (pixel_rotation[b]),
      .address    (pixel_address),
      .write_data (reference_pixels),
      .read_data  (buffer_data[b])
    );
  end

  // ----------------------------------------------------------------------
  // Feeder
  // ----------------------------------------------------------------------

  logic [TAPS-1:0]        col_valid;
  logic [TAPS-1:0]        col_win;
  logic [TAPS-1:0][55:0]  col_pix;
  logic [TAPS-1:0][8:0]   col_diff;
  logic                   column_last;

  txc_top_feeder u_feeder (
    .clk            (feeder_clk),
    .reset_n        (reset_n),
    .tap_register   (tap_register),
    .pixel_valid    (pixel_valid),
    .pixel_window   (pixel_window),
    .pixel_last     (pixel_last),
    .pixel_rotation (pixel_rotation),
    .buffer_data    (buffer_data),
    .col_valid      (col_valid),
    .col_win        (col_win),
    .col_pix        (col_pix),
    .col_diff       (col_diff),
    .column_last    (column_last)
  );

  // ----------------------------------------------------------------------
  // Segment tables
  // ----------------------------------------------------------------------

  logic [TAPS-1:0]        code_valid;
  logic [TAPS-1:0][9:0]   code_value;
  logic [TAPS-1:0][3:0]   seg_value;

  for (genvar k = 0; k < TAPS; k++) begin : gen_table_port
    txc_top_table_port u_table_port (
      .clk           (clk),
      .gated_clk     (results_clk),
      .reset_n       (reset_n),
      .code_valid    (code_valid[k]),
      .code_value    (code_value[k]),
      .seg_value     (seg_value[k]),
      .write_enable  (table_write[k]),
      .write_address (packet_address[5:0]),
      .write_data    (packet_data)
    );
  end

  // ----------------------------------------------------------------------
  // Statistics engine
  // ----------------------------------------------------------------------

  logic                            stat_valid;
  logic                            stat_write;
  logic [3:0]                      stat_addr;
  logic [19:0]                     stat_wdata;
  logic [TAPS-1:0][ENTRY_BITS-1:0] stat_rdata;
  logic                            statistics_valid;
  logic                            statistics_last;
  logic [39:0]                     statistics_word;

  txc_top_statistics u_statistics (
    .clk         (statistics_clk),
    .reset_n     (reset_n),
    .busy        (busy),
    .limit_scale (limit_scale),
    .limit_floor (limit_floor),
    .lines       (lines),
    .stat_valid  (stat_valid),
    .stat_write  (stat_write),
    .stat_addr   (stat_addr),
    .stat_wdata  (stat_wdata),
    .stat_rdata  (stat_rdata),
    .word_valid  (statistics_valid),
    .word_last   (statistics_last),
    .word        (statistics_word)
  );

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  logic [TAPS-1:0]       flag_valid;
  logic [TAPS-1:0]       flag_value;
  logic [TAPS-1:0][3:0]  flag_seg;

  txc_top_results u_results (
    .clk              (clk),
    .gated_clk        (results_clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .column_last      (column_last),
    .flag_valid       (flag_valid),
    .flag_value       (flag_value),
    .flag_seg         (flag_seg),
    .statistics_valid (statistics_valid),
    .statistics_last  (statistics_last),
    .statistics_word  (statistics_word),
    .statistics_done  (statistics_done),
    .status_pending   (status_pending),
    .status_counters  (status_counters),
    .status_sent      (status_sent),
    .res_valid        (res_valid),
    .res_pkt          (res_pkt),
    .res_last         (res_last),
    .res_data         (res_data)
  );

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------

  // Top chain k enters tile k at chain 0 and runs through its four chains in order.
  logic [TAPS-1:0][3:0] tile_scan_out;

  txc_tile u_tile0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[0]),
    .col_win    (col_win[0]),
    .col_pix    (col_pix[0]),
    .col_diff   (col_diff[0]),
    .code_valid (code_valid[0]),
    .code_value (code_value[0]),
    .seg_value  (seg_value[0]),
    .flag_valid (flag_valid[0]),
    .flag_value (flag_value[0]),
    .flag_seg   (flag_seg[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out   (tile_scan_out[0])
  );

  txc_tile u_tile1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[1]),
    .col_win    (col_win[1]),
    .col_pix    (col_pix[1]),
    .col_diff   (col_diff[1]),
    .code_valid (code_valid[1]),
    .code_value (code_value[1]),
    .seg_value  (seg_value[1]),
    .flag_valid (flag_valid[1]),
    .flag_value (flag_value[1]),
    .flag_seg   (flag_seg[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out   (tile_scan_out[1])
  );

  txc_tile u_tile2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[2]),
    .col_win    (col_win[2]),
    .col_pix    (col_pix[2]),
    .col_diff   (col_diff[2]),
    .code_valid (code_valid[2]),
    .code_value (code_value[2]),
    .seg_value  (seg_value[2]),
    .flag_valid (flag_valid[2]),
    .flag_value (flag_value[2]),
    .flag_seg   (flag_seg[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out   (tile_scan_out[2])
  );

  txc_tile u_tile3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[3]),
    .col_win    (col_win[3]),
    .col_pix    (col_pix[3]),
    .col_diff   (col_diff[3]),
    .code_valid (code_valid[3]),
    .code_value (code_value[3]),
    .seg_value  (seg_value[3]),
    .flag_valid (flag_valid[3]),
    .flag_value (flag_value[3]),
    .flag_seg   (flag_seg[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out   (tile_scan_out[3])
  );

  txc_tile u_tile4 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[4]),
    .col_win    (col_win[4]),
    .col_pix    (col_pix[4]),
    .col_diff   (col_diff[4]),
    .code_valid (code_valid[4]),
    .code_value (code_value[4]),
    .seg_value  (seg_value[4]),
    .flag_valid (flag_valid[4]),
    .flag_value (flag_value[4]),
    .flag_seg   (flag_seg[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out   (tile_scan_out[4])
  );

  txc_tile u_tile5 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[5]),
    .col_win    (col_win[5]),
    .col_pix    (col_pix[5]),
    .col_diff   (col_diff[5]),
    .code_valid (code_valid[5]),
    .code_value (code_value[5]),
    .seg_value  (seg_value[5]),
    .flag_valid (flag_valid[5]),
    .flag_value (flag_value[5]),
    .flag_seg   (flag_seg[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out   (tile_scan_out[5])
  );

  txc_tile u_tile6 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[6]),
    .col_win    (col_win[6]),
    .col_pix    (col_pix[6]),
    .col_diff   (col_diff[6]),
    .code_valid (code_valid[6]),
    .code_value (code_value[6]),
    .seg_value  (seg_value[6]),
    .flag_valid (flag_valid[6]),
    .flag_value (flag_value[6]),
    .flag_seg   (flag_seg[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out   (tile_scan_out[6])
  );

  txc_tile u_tile7 (
    .clk        (clk),
    .rst_n      (reset_n),
    .col_valid  (col_valid[7]),
    .col_win    (col_win[7]),
    .col_pix    (col_pix[7]),
    .col_diff   (col_diff[7]),
    .code_valid (code_valid[7]),
    .code_value (code_value[7]),
    .seg_value  (seg_value[7]),
    .flag_valid (flag_valid[7]),
    .flag_value (flag_value[7]),
    .flag_seg   (flag_seg[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_addr   (packet_address),
    .cfg_data   (packet_data[31:0]),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out   (tile_scan_out[7])
  );

  // Scan is stitched after placement, so the chains end here in the RTL.
  assign scan_out = '0;

endmodule
