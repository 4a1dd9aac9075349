// ----------------------------------------------------------------------
// txc_tile_scan_tb.sv: scan shift check of the tile
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txc_tile_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs are held at known values and reset stays high,
  // so a flop that takes its data input instead of its scan input shows.
  txc_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .col_valid  (1'b0),
    .col_win    (1'b0),
    .col_pix    (56'd0),
    .col_diff   (9'd0),
    .code_valid (),
    .code_value (),
    .seg_value  (4'd0),
    .flag_valid (),
    .flag_value (),
    .flag_seg   (),
    .cfg_valid  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_data   (32'd0),
    .stat_valid (1'b0),
    .stat_write (1'b0),
    .stat_addr  (4'd0),
    .stat_wdata (20'd0),
    .stat_rdata (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  txc_scan_shift #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    shift.run();
    $finish;
  end

endmodule
