// ----------------------------------------------------------------------
// txc_tile_window_sums.sv: column term history and 7x7 window sums
// ----------------------------------------------------------------------

module txc_tile_window_sums (
  input  logic        clk,
  input  logic        shift,
  input  logic        load,
  input  logic [10:0] pixel_sum,
  input  logic [18:0] square_sum,
  input  logic [10:0] vertical_contrast,
  input  logic [10:0] vertical_homogeneity,
  input  logic [10:0] horizontal_contrast,
  input  logic [10:0] horizontal_homogeneity,
  output logic [13:0] window_sum,
  output logic [21:0] window_square_sum,
  output logic [14:0] window_contrast,
  output logic [14:0] window_homogeneity
);

  // Entry 0 of each history is the newest column, held by the term
  // register in front. Windows add the newest seven column terms and
  // the newest six pair terms, so a pair across a line start never counts.
  localparam int COLUMNS = 7;
  localparam int PAIRS   = 6;

  // ======================================================================
  // Term history
  // ======================================================================

  logic [10:0] pixel_history                  [1:COLUMNS-1];
  logic [18:0] square_history                 [1:COLUMNS-1];
  logic [10:0] vertical_contrast_history      [1:COLUMNS-1];
  logic [10:0] vertical_homogeneity_history   [1:COLUMNS-1];
  logic [10:0] horizontal_contrast_history    [1:PAIRS-1];
  logic [10:0] horizontal_homogeneity_history [1:PAIRS-1];

  always_ff @(posedge clk) begin
    if (shift) begin
      pixel_history[1]                <= pixel_sum;
      square_history[1]               <= square_sum;
      vertical_contrast_history[1]    <= vertical_contrast;
      vertical_homogeneity_history[1] <= vertical_homogeneity;
      for (int column = 2; column < COLUMNS; column++) begin
        pixel_history[column]                <= pixel_history[column-1];
        square_history[column]               <= square_history[column-1];
        vertical_contrast_history[column]    <= vertical_contrast_history[column-1];
        vertical_homogeneity_history[column] <= vertical_homogeneity_history[column-1];
      end
      horizontal_contrast_history[1]    <= horizontal_contrast;
      horizontal_homogeneity_history[1] <= horizontal_homogeneity;
      for (int pair = 2; pair < PAIRS; pair++) begin
        horizontal_contrast_history[pair]    <= horizontal_contrast_history[pair-1];
        horizontal_homogeneity_history[pair] <= horizontal_homogeneity_history[pair-1];
      end
    end
  end

  // ======================================================================
  // Window sums
  // ======================================================================

  logic [13:0] window_sum_next;
  logic [21:0] window_square_sum_next;
  logic [14:0] window_contrast_next;
  logic [14:0] window_homogeneity_next;

  always_comb begin
    window_sum_next         = {3'd0, pixel_sum};
    window_square_sum_next  = {3'd0, square_sum};
    window_contrast_next    = {4'd0, vertical_contrast} + {4'd0, horizontal_contrast};
    window_homogeneity_next = {4'd0, vertical_homogeneity} + {4'd0, horizontal_homogeneity};
    for (int column = 1; column < COLUMNS; column++) begin
      window_sum_next         = window_sum_next + {3'd0, pixel_history[column]};
      window_square_sum_next  = window_square_sum_next + {3'd0, square_history[column]};
      window_contrast_next    = window_contrast_next + {4'd0, vertical_contrast_history[column]};
      window_homogeneity_next = window_homogeneity_next + {4'd0, vertical_homogeneity_history[column]};
    end
    for (int pair = 1; pair < PAIRS; pair++) begin
      window_contrast_next    = window_contrast_next + {4'd0, horizontal_contrast_history[pair]};
      window_homogeneity_next = window_homogeneity_next + {4'd0, horizontal_homogeneity_history[pair]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      window_sum         <= window_sum_next;
      window_square_sum  <= window_square_sum_next;
      window_contrast    <= window_contrast_next;
      window_homogeneity <= window_homogeneity_next;
    end
  end

endmodule
