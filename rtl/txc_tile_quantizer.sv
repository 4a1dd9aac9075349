// ----------------------------------------------------------------------
// txc_tile_quantizer.sv: edge compares and feature code
// ----------------------------------------------------------------------

module txc_tile_quantizer
  import txc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           load_compares,
  input  logic                           load_code,
  input  logic [27:0]                    variance,
  input  logic [14:0]                    contrast,
  input  logic [14:0]                    homogeneity,
  input  logic [VAR_EDGES-1:0][27:0]     variance_edges,
  input  logic [CON_EDGES-1:0][14:0]     contrast_edges,
  input  logic [HOM_EDGES-1:0][14:0]     homogeneity_edges,
  output logic [9:0]                     code
);

  // ======================================================================
  // Edge compares
  // ======================================================================

  logic [VAR_EDGES-1:0] variance_passed;
  logic [CON_EDGES-1:0] contrast_passed;
  logic [HOM_EDGES-1:0] homogeneity_passed;

  always_ff @(posedge clk) begin
    if (load_compares) begin
      for (int edge_index = 0; edge_index < VAR_EDGES; edge_index++) begin
        variance_passed[edge_index] <= (variance_edges[edge_index] <= variance);
      end
      for (int edge_index = 0; edge_index < CON_EDGES; edge_index++) begin
        contrast_passed[edge_index] <= (contrast_edges[edge_index] <= contrast);
      end
      for (int edge_index = 0; edge_index < HOM_EDGES; edge_index++) begin
        homogeneity_passed[edge_index] <= (homogeneity_edges[edge_index] <= homogeneity);
      end
    end
  end

  // ======================================================================
  // Edge counts
  // ======================================================================

  logic [3:0] variance_bin;
  logic [2:0] contrast_bin;
  logic [2:0] homogeneity_bin;

  always_comb begin
    variance_bin = '0;
    for (int edge_index = 0; edge_index < VAR_EDGES; edge_index++) begin
      variance_bin = variance_bin + {3'd0, variance_passed[edge_index]};
    end
  end

  always_comb begin
    contrast_bin    = '0;
    homogeneity_bin = '0;
    for (int edge_index = 0; edge_index < CON_EDGES; edge_index++) begin
      contrast_bin = contrast_bin + {2'd0, contrast_passed[edge_index]};
    end
    for (int edge_index = 0; edge_index < HOM_EDGES; edge_index++) begin
      homogeneity_bin = homogeneity_bin + {2'd0, homogeneity_passed[edge_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      code <= '0;
    end else if (load_code) begin
      code <= {variance_bin, contrast_bin, homogeneity_bin};
    end
  end

endmodule
