// ----------------------------------------------------------------------
// txc_top_divider.sv: shared restoring divider of the statistics engine
// ----------------------------------------------------------------------

module txc_top_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        check,
  input  logic        iterate,
  input  logic [28:0] dividend_high,
  input  logic [19:0] dividend_low,
  input  logic [27:0] divisor,
  output logic [19:0] quotient,
  output logic [27:0] remainder,
  output logic        overflow
);

  logic [28:0] partial;
  logic [19:0] shifter;
  logic [28:0] operand;
  logic [29:0] difference;

  // The check compares the loaded high part with the divisor, and a quotient that does not fit sets overflow.
  assign operand = check ? partial : {partial[27:0], shifter[19]};
  assign difference = {1'b0, operand} - {2'b0, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      partial <= dividend_high;
      shifter <= dividend_low;
      overflow <= 1'b0;
    end else if (check) begin
      overflow <= ~difference[29];
    end else if (iterate) begin
      if (difference[29]) begin
        partial <= operand;
      end else begin
        partial <= difference[28:0];
      end
      shifter <= {shifter[18:0], ~difference[29]};
    end
  end

  assign quotient = shifter;
  assign remainder = partial[27:0];

endmodule
