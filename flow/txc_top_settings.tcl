# ----------------------------------------------------------------------
# txc_top_settings.tcl: floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

# The die is derived from the tile's outline: four tiles and three
# channels across, two tile rows and the band up, with the side margins
# chosen to make the die twice as wide as high.
set die_aspect     2.0
set edge_margin    8.0
set tile_channel   12.0
set band_height    66.0
set core_margin    1.08
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tap_distance   25
set row_min_width  14.0

# tiles k = 0..3 west to east in the lower row, k + 4 above tile k
set tile_master    txc_tile
set tile_pattern   {^u_tile([0-7])$}
set tile_lower_orient R0
set tile_upper_orient MX

# Tiles keep rows out of the channels, so no short row goes without a
# tap; the band's rows start one micron from the tile edges.
set tile_halo_x    6.0
set tile_halo_y    1.0

# ======================================================================
# Macros in the band
# ======================================================================

# Tables k and k + 4 stand in one column at tile k's pin-edge centre,
# row buffers in facing pairs that share a pin channel between the
# columns, three in the last gap.
set table_master   fakeregfile_64x64
set table_pattern  {gen_table_port\[([0-7])\]}
set table_orient   R0
set buffer_master  fakeram_256x64
set buffer_pattern {gen_row_buffer\[([0-6])\]}
set buffer_gaps    {2 2 3}
set buffer_channel 10.0
set macro_halo     2.0
set macro_orientations {R0 MY}

# ======================================================================
# Pins
# ======================================================================

set pin_layer      M5
set pin_size       {0.024 0.48}
set pin_pitch      0.096
set south_pins {clk rst_n tap_valid tap_pkt tap_last tap_data scan_en scan_in}
set north_pins {res_valid res_pkt res_last res_data scan_out}

# ======================================================================
# Routing
# ======================================================================

set signal_layers  {M2 M7}
set clock_layers   {M2 M7}
set grid_layers    {M8 M9}
