// ----------------------------------------------------------------------
// txc_top_multiplier.sv: shift-add multiplier of the statistics engine
// ----------------------------------------------------------------------

module txc_top_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [35:0] multiplicand,
  input  logic [9:0]  multiplier,
  output logic [45:0] product
);

  logic [35:0] held_multiplicand;
  logic [9:0]  held_multiplier;

  // most significant multiplier bit first
  always_ff @(posedge clk) begin
    if (load) begin
      product <= '0;
      held_multiplicand <= multiplicand;
      held_multiplier <= multiplier;
    end else if (iterate) begin
      if (held_multiplier[9]) begin
        product <= {product[44:0], 1'b0} + {10'b0, held_multiplicand};
      end else begin
        product <= {product[44:0], 1'b0};
      end
      held_multiplier <= {held_multiplier[8:0], 1'b0};
    end
  end

endmodule
