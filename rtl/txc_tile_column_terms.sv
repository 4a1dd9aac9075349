// ----------------------------------------------------------------------
// txc_tile_column_terms.sv: per-column sums and pair terms
// ----------------------------------------------------------------------

module txc_tile_column_terms (
  input  logic        clk,
  input  logic        load_pixels,
  input  logic        load_terms,
  input  logic [55:0] pixels,
  output logic [10:0] pixel_sum,
  output logic [18:0] square_sum,
  output logic [10:0] vertical_contrast,
  output logic [10:0] vertical_homogeneity,
  output logic [10:0] horizontal_contrast,
  output logic [10:0] horizontal_homogeneity
);

  localparam int ROWS = 7;

  function automatic logic [3:0] level_distance(input logic [3:0] first, input logic [3:0] second);
    if (first > second) begin
      return first - second;
    end
    return second - first;
  endfunction

  function automatic logic [7:0] pair_contrast(input logic [3:0] distance);
    return {4'd0, distance} * {4'd0, distance};
  endfunction

  // floor(256 / (1 + distance squared))
  function automatic logic [8:0] pair_homogeneity(input logic [3:0] distance);
    case (distance)
      4'd0:    return 9'd256;
      4'd1:    return 9'd128;
      4'd2:    return 9'd51;
      4'd3:    return 9'd25;
      4'd4:    return 9'd15;
      4'd5:    return 9'd9;
      4'd6:    return 9'd6;
      4'd7:    return 9'd5;
      4'd8:    return 9'd3;
      4'd9:    return 9'd3;
      4'd10:   return 9'd2;
      4'd11:   return 9'd2;
      default: return 9'd1;
    endcase
  endfunction

  // ======================================================================
  // Squares and pair distances
  // ======================================================================

  logic [7:0]  pixel          [ROWS];
  logic [3:0]  level          [ROWS];
  logic [3:0]  previous_level [ROWS];
  logic [15:0] pixel_square   [ROWS];
  logic [3:0]  vertical_distance   [ROWS-1];
  logic [3:0]  horizontal_distance [ROWS];
  logic [10:0] partial_pixel_sum;
  logic [10:0] pixel_sum_next;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      pixel[row] = pixels[8*row +: 8];
      level[row] = pixels[8*row+4 +: 4];
    end
  end

  always_comb begin
    pixel_sum_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      pixel_sum_next = pixel_sum_next + {3'd0, pixel[row]};
    end
  end

  always_ff @(posedge clk) begin
    if (load_pixels) begin
      partial_pixel_sum <= pixel_sum_next;
      for (int row = 0; row < ROWS; row++) begin
        pixel_square[row]        <= {8'd0, pixel[row]} * {8'd0, pixel[row]};
        horizontal_distance[row] <= level_distance(level[row], previous_level[row]);
        previous_level[row]      <= level[row];
      end
      for (int row = 0; row < ROWS - 1; row++) begin
        vertical_distance[row] <= level_distance(level[row], level[row+1]);
      end
    end
  end

  // ======================================================================
  // Column sums
  // ======================================================================

  logic [18:0] square_sum_next;
  logic [10:0] vertical_contrast_next;
  logic [10:0] vertical_homogeneity_next;
  logic [10:0] horizontal_contrast_next;
  logic [10:0] horizontal_homogeneity_next;

  always_comb begin
    square_sum_next             = '0;
    horizontal_contrast_next    = '0;
    horizontal_homogeneity_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      square_sum_next             = square_sum_next + {3'd0, pixel_square[row]};
      horizontal_contrast_next    = horizontal_contrast_next + {3'd0, pair_contrast(horizontal_distance[row])};
      horizontal_homogeneity_next = horizontal_homogeneity_next + {2'd0, pair_homogeneity(horizontal_distance[row])};
    end
  end

  always_comb begin
    vertical_contrast_next    = '0;
    vertical_homogeneity_next = '0;
    for (int row = 0; row < ROWS - 1; row++) begin
      vertical_contrast_next    = vertical_contrast_next + {3'd0, pair_contrast(vertical_distance[row])};
      vertical_homogeneity_next = vertical_homogeneity_next + {2'd0, pair_homogeneity(vertical_distance[row])};
    end
  end

  always_ff @(posedge clk) begin
    if (load_terms) begin
      pixel_sum              <= partial_pixel_sum;
      square_sum             <= square_sum_next;
      vertical_contrast      <= vertical_contrast_next;
      vertical_homogeneity   <= vertical_homogeneity_next;
      horizontal_contrast    <= horizontal_contrast_next;
      horizontal_homogeneity <= horizontal_homogeneity_next;
    end
  end

endmodule
