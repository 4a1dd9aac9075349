// ----------------------------------------------------------------------
// txc_tile_test.sv: limit test of the window difference
// ----------------------------------------------------------------------

module txc_tile_test (
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic       classified,
  input  logic [3:0] segment,
  input  logic [8:0] difference,
  input  logic [9:0] mean,
  input  logic [9:0] limit,
  output logic       flag,
  output logic [3:0] flag_segment
);

  // |d - mean| > limit, exact in 11 bits
  logic [10:0] offset;
  logic [10:0] distance;
  logic        outside;

  assign offset   = {{2{difference[8]}}, difference} - {mean[9], mean};
  assign distance = offset[10] ? 11'd0 - offset : offset;
  assign outside  = distance > {1'b0, limit};

  always_ff @(posedge clk) begin
    if (reset) begin
      flag         <= 1'b0;
      flag_segment <= '0;
    end else if (load) begin
      flag         <= classified & outside;
      flag_segment <= segment;
    end
  end

endmodule
