// ----------------------------------------------------------------------
// txc_top_feeder.sv: row buffer rotation and tile column registers
// ----------------------------------------------------------------------

module txc_top_feeder
  import txc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic [135:0]                     tap_register,
  input  logic                             pixel_valid,
  input  logic                             pixel_window,
  input  logic                             pixel_last,
  input  logic [ROW_BUFFERS-1:0]           pixel_rotation,
  input  logic [ROW_BUFFERS-1:0][63:0]     buffer_data,

  output logic [TAPS-1:0]                  col_valid,
  output logic [TAPS-1:0]                  col_win,
  output logic [TAPS-1:0][8*WINDOW-1:0]    col_pix,
  output logic [TAPS-1:0][8:0]             col_diff,
  output logic                             column_last
);

  // ----------------------------------------------------------------------
  // Delayed beat
  // ----------------------------------------------------------------------

  logic                            beat_valid;
  logic                            beat_window;
  logic                            beat_last;
  logic [TAPS-1:0][7:0]            beat_pixel;
  logic [TAPS-1:0][8:0]            beat_diff;
  logic [TAPS-1:0][ROW_BUFFERS-1:0] beat_rotation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pixel_valid;
    end
  end

  // rotation: fanout copies, one per tile
  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      beat_window <= pixel_window;
      beat_last <= pixel_last;
      for (int k = 0; k < TAPS; k++) begin
        beat_pixel[k] <= tap_register[17*k +: 8];
        beat_diff[k] <= tap_register[17*k+8 +: 9];
        beat_rotation[k] <= pixel_rotation;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Row order by rotation
  // ----------------------------------------------------------------------

  // Row y-j of the window sits in the buffer written j lines earlier, (w - j) mod 7.
  logic [TAPS-1:0][WINDOW-1:0][7:0] column_rows;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      column_rows[k][0] = beat_pixel[k];
      for (int j = 1; j < WINDOW; j++) begin
        column_rows[k][j] = '0;
        for (int w = 0; w < ROW_BUFFERS; w++) begin
          column_rows[k][j] = column_rows[k][j] | ({8{beat_rotation[k][w]}} & buffer_data[(w + ROW_BUFFERS - j) % ROW_BUFFERS][8*k +: 8]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Column registers
  // ----------------------------------------------------------------------

  // valid and window bits: fanout copies, one per tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_valid <= '0;
      col_win <= '0;
      column_last <= 1'b0;
    end else begin
      col_valid <= {TAPS{beat_valid}};
      col_win <= {TAPS{beat_valid & beat_window}};
      column_last <= beat_valid & beat_window & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      col_pix <= column_rows;
      col_diff <= beat_diff;
    end
  end

endmodule
