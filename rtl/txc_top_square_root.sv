// ----------------------------------------------------------------------
// txc_top_square_root.sv: digit-by-digit integer square root
// ----------------------------------------------------------------------

module txc_top_square_root (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [19:0] radicand,
  output logic [9:0]  root
);

  logic [19:0] shifter;
  logic [10:0] partial;
  logic [12:0] operand;
  logic [12:0] trial;
  logic        fits;
  logic [10:0] reduced;

  // two radicand bits a step, against the trial 4 x root + 1
  assign operand = {partial, shifter[19:18]};
  assign trial = {1'b0, root, 2'b01};
  assign fits = operand >= trial;
  assign reduced = 11'(operand - trial);

  always_ff @(posedge clk) begin
    if (load) begin
      shifter <= radicand;
      partial <= '0;
      root <= '0;
    end else if (iterate) begin
      shifter <= {shifter[17:0], 2'b00};
      if (fits) begin
        partial <= reduced;
        root <= {root[8:0], 1'b1};
      end else begin
        partial <= operand[10:0];
        root <= {root[8:0], 1'b0};
      end
    end
  end

endmodule
