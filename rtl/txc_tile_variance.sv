// ----------------------------------------------------------------------
// txc_tile_variance.sv: variance term of the window
// ----------------------------------------------------------------------

module txc_tile_variance (
  input  logic        clk,
  input  logic        load_products,
  input  logic        load_variance,
  input  logic [13:0] window_sum,
  input  logic [21:0] window_square_sum,
  output logic [27:0] variance
);

  // products
  logic [27:0] sum_squared;
  logic [27:0] scaled_square_sum;

  always_ff @(posedge clk) begin
    if (load_products) begin
      sum_squared       <= {14'd0, window_sum} * {14'd0, window_sum};
      scaled_square_sum <= {6'd0, window_square_sum} * 28'd49;
    end
  end

  // 49 S2 - S1^2, never negative
  always_ff @(posedge clk) begin
    if (load_variance) begin
      variance <= scaled_square_sum - sum_squared;
    end
  end

endmodule
