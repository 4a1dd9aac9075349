// ----------------------------------------------------------------------
// txc_top_scan_tb.sv: scan shift check of the top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txc_top_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  txc_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tap_valid (1'b0),
    .tap_pkt   (1'b0),
    .tap_last  (1'b0),
    .tap_data  (136'd0),
    .res_valid (),
    .res_pkt   (),
    .res_last  (),
    .res_data  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  txc_scan_shift #(.CHAINS(8)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    shift.run();
    $finish;
  end

endmodule
