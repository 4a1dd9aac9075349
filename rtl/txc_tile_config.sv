// ----------------------------------------------------------------------
// txc_tile_config.sv: bin edge registers of the quantizer
// ----------------------------------------------------------------------

module txc_tile_config
  import txc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           write,
  input  logic [7:0]                     address,
  input  logic [27:0]                    data,
  output logic [VAR_EDGES-1:0][27:0]     variance_edges,
  output logic [CON_EDGES-1:0][14:0]     contrast_edges,
  output logic [HOM_EDGES-1:0][14:0]     homogeneity_edges
);

  // Every edge resets to all ones, so an unconfigured tile gives code 0.
  always_ff @(posedge clk) begin
    for (int edge_index = 0; edge_index < VAR_EDGES; edge_index++) begin
      if (reset) begin
        variance_edges[edge_index] <= '1;
      end else if (write && address == ADDR_VAR_EDGE + 8'(edge_index)) begin
        variance_edges[edge_index] <= data[27:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int edge_index = 0; edge_index < CON_EDGES; edge_index++) begin
      if (reset) begin
        contrast_edges[edge_index] <= '1;
      end else if (write && address == ADDR_CON_EDGE + 8'(edge_index)) begin
        contrast_edges[edge_index] <= data[14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int edge_index = 0; edge_index < HOM_EDGES; edge_index++) begin
      if (reset) begin
        homogeneity_edges[edge_index] <= '1;
      end else if (write && address == ADDR_HOM_EDGE + 8'(edge_index)) begin
        homogeneity_edges[edge_index] <= data[14:0];
      end
    end
  end

endmodule
