// ----------------------------------------------------------------------
// txc_top_table_port.sv: segment table and nibble select of one tile
// ----------------------------------------------------------------------

module txc_top_table_port (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset_n,

  input  logic        code_valid,
  input  logic [9:0]  code_value,
  output logic [3:0]  seg_value,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] table_word;
  logic        read_valid;
  logic [3:0]  nibble;

  // table read straight from the tile's code register
  txc_segment_table u_table (
    .clk           (clk),
    .read_enable   (code_valid),
    .read_address  (code_value[9:4]),
    .read_data     (table_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= code_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (code_valid) begin
      nibble <= code_value[3:0];
    end
  end

  // nibble select into the segment register
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      seg_value <= '0;
    end else if (read_valid) begin
      seg_value <= table_word[4*nibble +: 4];
    end
  end

endmodule
