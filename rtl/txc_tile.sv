// ----------------------------------------------------------------------
// txc_tile.sv: classifier tile of one tap lane
// ----------------------------------------------------------------------

module txc_tile
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  col_valid,
  input  logic                  col_win,
  input  logic [55:0]           col_pix,
  input  logic [8:0]            col_diff,
  output logic                  code_valid,
  output logic [9:0]            code_value,
  input  logic [3:0]            seg_value,
  output logic                  flag_valid,
  output logic                  flag_value,
  output logic [3:0]            flag_seg,
  input  logic                  cfg_valid,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_data,
  input  logic                  stat_valid,
  input  logic                  stat_write,
  input  logic [3:0]            stat_addr,
  input  logic [19:0]           stat_wdata,
  output logic [ENTRY_BITS-1:0] stat_rdata,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // Stage n is the register loaded at edge n after the column sits at
  // the pins. The last gated edge a column needs is the update write-back.
  localparam int CODE_STAGE    = 8;
  localparam int SEGMENT_STAGE = 11;
  localparam int FLAG_STAGE    = 13;
  localparam int WRITE_STAGE   = FLAG_STAGE + 1;
  localparam int DRAIN_CYCLES  = WRITE_STAGE - 2;

  // ======================================================================
  // Free-running clock: reset, gate enable and inputs
  // ======================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // The gate opens at the edge after a valid at the pins and stays open
  // until the last update is written. It is held open in reset so that
  // every gated register sees the reset.
  logic       any_valid;
  logic [3:0] drain;
  logic       gate_enable;
  logic       gated_clk;

  assign any_valid = col_valid | cfg_valid | stat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (any_valid) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= reset | any_valid | (drain != '0);
  end

  txc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // column input
  logic        column_valid;
  logic        column_window;
  logic [55:0] column_pixels;
  logic [8:0]  column_difference;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid  <= 1'b0;
      column_window <= 1'b0;
    end else begin
      column_valid  <= col_valid;
      column_window <= col_valid & col_win;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      column_pixels     <= col_pix;
      column_difference <= col_diff;
    end
  end

  // configuration input
  // Edges are 28 bits at most, so the top payload bits are dropped.
  logic        config_valid;
  logic [7:0]  config_address;
  logic [27:0] config_data;
  logic        config_data_unused;

  assign config_data_unused = ^cfg_data[31:28];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      config_address <= cfg_addr;
      config_data    <= cfg_data[27:0];
    end
  end

  // statistics input
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_segment;
  logic [19:0] access_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      access_write   <= stat_write;
      access_segment <= stat_addr;
      access_data    <= stat_wdata;
    end
  end

  // ======================================================================
  // Gated clock: stage control
  // ======================================================================

  logic       term_valid;
  logic       window_valid [2:FLAG_STAGE];
  logic [8:0] difference   [2:SEGMENT_STAGE+1];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= column_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window_valid[2] <= 1'b0;
    end else begin
      window_valid[2] <= column_window;
    end
    for (int stage = 3; stage <= FLAG_STAGE; stage++) begin
      if (reset) begin
        window_valid[stage] <= 1'b0;
      end else begin
        window_valid[stage] <= window_valid[stage-1];
      end
    end
  end

  // The difference travels with complete windows only.
  always_ff @(posedge gated_clk) begin
    if (column_window) begin
      difference[2] <= column_difference;
    end
    for (int stage = 3; stage <= SEGMENT_STAGE + 1; stage++) begin
      if (window_valid[stage-1]) begin
        difference[stage] <= difference[stage-1];
      end
    end
  end

  // ======================================================================
  // Features and code
  // ======================================================================

  logic [10:0] pixel_sum;
  logic [18:0] square_sum;
  logic [10:0] vertical_contrast;
  logic [10:0] vertical_homogeneity;
  logic [10:0] horizontal_contrast;
  logic [10:0] horizontal_homogeneity;

  txc_tile_column_terms u_column_terms (
    .clk                    (gated_clk),
    .load_pixels            (column_valid),
    .load_terms             (term_valid),
    .pixels                 (column_pixels),
    .pixel_sum              (pixel_sum),
    .square_sum             (square_sum),
    .vertical_contrast      (vertical_contrast),
    .vertical_homogeneity   (vertical_homogeneity),
    .horizontal_contrast    (horizontal_contrast),
    .horizontal_homogeneity (horizontal_homogeneity)
  );

  logic [13:0] window_sum;
  logic [21:0] window_square_sum;
  logic [14:0] window_contrast;
  logic [14:0] window_homogeneity;

  txc_tile_window_sums u_window_sums (
    .clk                    (gated_clk),
    .shift                  (term_valid),
    .load                   (window_valid[3]),
    .pixel_sum              (pixel_sum),
    .square_sum             (square_sum),
    .vertical_contrast      (vertical_contrast),
    .vertical_homogeneity   (vertical_homogeneity),
    .horizontal_contrast    (horizontal_contrast),
    .horizontal_homogeneity (horizontal_homogeneity),
    .window_sum             (window_sum),
    .window_square_sum      (window_square_sum),
    .window_contrast        (window_contrast),
    .window_homogeneity     (window_homogeneity)
  );

  logic [27:0] variance;

  txc_tile_variance u_variance (
    .clk               (gated_clk),
    .load_products     (window_valid[4]),
    .load_variance     (window_valid[5]),
    .window_sum        (window_sum),
    .window_square_sum (window_square_sum),
    .variance          (variance)
  );

  // contrast and homogeneity wait for the variance
  logic [14:0] contrast    [5:6];
  logic [14:0] homogeneity [5:6];

  always_ff @(posedge gated_clk) begin
    if (window_valid[4]) begin
      contrast[5]    <= window_contrast;
      homogeneity[5] <= window_homogeneity;
    end
    if (window_valid[5]) begin
      contrast[6]    <= contrast[5];
      homogeneity[6] <= homogeneity[5];
    end
  end

  logic [VAR_EDGES-1:0][27:0] variance_edges;
  logic [CON_EDGES-1:0][14:0] contrast_edges;
  logic [HOM_EDGES-1:0][14:0] homogeneity_edges;

  txc_tile_config u_config (
    .clk               (gated_clk),
    .reset             (reset),
    .write             (config_valid),
    .address           (config_address),
    .data              (config_data),
    .variance_edges    (variance_edges),
    .contrast_edges    (contrast_edges),
    .homogeneity_edges (homogeneity_edges)
  );

  txc_tile_quantizer u_quantizer (
    .clk               (gated_clk),
    .reset             (reset),
    .load_compares     (window_valid[6]),
    .load_code         (window_valid[7]),
    .variance          (variance),
    .contrast          (contrast[6]),
    .homogeneity       (homogeneity[6]),
    .variance_edges    (variance_edges),
    .contrast_edges    (contrast_edges),
    .homogeneity_edges (homogeneity_edges),
    .code              (code_value)
  );

  assign code_valid = window_valid[CODE_STAGE];

  // ======================================================================
  // Test and segment file
  // ======================================================================

  // The segment input register runs on the free-running clock like the
  // other inputs, and loads only for a complete window.
  logic [3:0] segment_in;

  always_ff @(posedge clk) begin
    if (window_valid[SEGMENT_STAGE-1]) begin
      segment_in <= seg_value;
    end
  end

  logic [3:0] segment;
  logic       classified;

  always_ff @(posedge gated_clk) begin
    if (window_valid[SEGMENT_STAGE]) begin
      segment <= segment_in;
    end
  end

  assign classified = window_valid[SEGMENT_STAGE+1] && {1'b0, segment} < 5'(SEGMENTS);

  logic [9:0] mean;
  logic [9:0] limit;

  txc_tile_segment_file u_segment_file (
    .clk               (gated_clk),
    .reset             (reset),
    .test_load         (window_valid[SEGMENT_STAGE]),
    .test_segment      (segment_in),
    .test_mean         (mean),
    .test_limit        (limit),
    .update_enable     (classified),
    .update_segment    (segment),
    .update_difference (difference[SEGMENT_STAGE+1]),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_segment    (access_segment),
    .access_data       (access_data),
    .access_entry      (stat_rdata)
  );

  txc_tile_test u_test (
    .clk          (gated_clk),
    .reset        (reset),
    .load         (window_valid[FLAG_STAGE-1]),
    .classified   (classified),
    .segment      (segment),
    .difference   (difference[SEGMENT_STAGE+1]),
    .mean         (mean),
    .limit        (limit),
    .flag         (flag_value),
    .flag_segment (flag_seg)
  );

  assign flag_valid = window_valid[FLAG_STAGE];

  // ======================================================================
  // Scan
  // ======================================================================

  // Chains are stitched after placement.
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

endmodule
