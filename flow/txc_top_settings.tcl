# ----------------------------------------------------------------------
# txc_top_settings.tcl: floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

# The die is derived from the tile's outline: four tiles and three
# channels across, two tile rows and the band up, with the side margins
# chosen to make the die twice as wide as high.
set die_aspect    2.0
set edge_margin   8.0
set tile_channel  12.0
set band_height   66.0
set core_margin   1.08
set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set row_min_width 14.0

# Tile origins lie on a common multiple of the site width and the M5
# pitch, and memory origins on the M4 pitch, so that the tiles' M5 pins
# and the memories' M4 pins fall on the top's routing tracks.
set tile_x_grid   0.432
set memory_y_grid 0.048

# tiles k = 0..3 west to east in the lower row, k + 4 above tile k
set tile_master       txc_tile
set tile_pattern      {^u_tile([0-7])$}
set tile_lower_orient R0
set tile_upper_orient MX

# Tiles keep rows out of the channels, so no short row goes without a
# tap; the band's rows start one micron from the tile edges.
set tile_halo_x 6.0
set tile_halo_y 1.0

# ======================================================================
# Macros in the band
# ======================================================================

# Tables k and k + 4 stand in one column at tile k's pin-edge centre,
# row buffers in facing pairs that share a pin channel between the
# columns, three in the last gap.
set table_master       fakeregfile_64x64
set table_pattern      {gen_table_port\[([0-7])\]}
set table_orient       R0
set buffer_master      fakeram_256x64
set buffer_pattern     {gen_row_buffer\[([0-6])\]}
set buffer_gaps        {2 2 3}
set buffer_channel     10.0
set macro_halo         2.0
set macro_orientations {R0 MY}

# ======================================================================
# Pins
# ======================================================================

set pin_layer  M5
set pin_size   {0.024 0.48}
set pin_pitch  0.096
set south_pins {clk rst_n tap_valid tap_pkt tap_last tap_data scan_en scan_in}
set north_pins {res_valid res_pkt res_last res_data scan_out}

# ======================================================================
# Power grid
# ======================================================================

# M8 and M9 carry the grid and its pins. Band cells hang on M1 and M2
# rails joined to M8 by M5 straps, the memories' M4 pins by denser M5
# straps, and the tiles' M6 pins by M7 straps that cross every pin of
# both rows whatever the mirroring.
set grid_layers           {M8 M9}
set grid_pin_layer        M9
set grid_rail_width       0.018
set grid_m5_width         0.12
set grid_m5_spacing       0.072
set grid_m5_pitch         5.4
set grid_m5_offset        1.35
set grid_memory_m5_pitch  1.08
set grid_memory_m5_offset 0.36
set grid_tile_m7_width    0.544
set grid_tile_m7_spacing  0.96
set grid_tile_m7_pitch    8.64
set grid_tile_m7_offset   2.16
set grid_top_width        1.6
set grid_top_spacing      1.1
set grid_top_pitch        5.4
set grid_top_offset       2.7

# Via arrays at these cut pitches keep to the V5 to V8 spacing rules,
# which pdngen's default arrays break.
set grid_cut_pitch    0.078
set grid_m9_cut_pitch 0.114

# An M5 strap joins M8 through stacked vias whose M6 and M7 pads take the
# via array's height. M6 runs across them and may be at most 0.64 um wide
# that way, and where the V7 array comes out longer than the V6 array,
# its end cut has no M7 enclosure (run R7). A row limit keeps the pads
# short and the arrays of equal length: four rows make pads of 0.288 um.
# Where a memory strap ends inside an M8 strap, the stack still comes out
# unequal, and the grid script removes it.
set grid_stack_rows        4
set grid_memory_stack_rows 4

# ======================================================================
# Routing
# ======================================================================

set signal_layers {M2 M7}
set clock_layers  {M2 M7}

# ======================================================================
# Scan
# ======================================================================

# Top chain k runs through one eighth of the top's flops, then a lockup
# latch, then tile k, whose four chains the RTL joins in order.
set scan_chains       8
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$}
set scan_flop_twin    {SDFHx\1_ASAP7_75t_\2}
set scan_port_buffer  BUFx2_ASAP7_75t_L
set scan_lockup_cell  DLLx1_ASAP7_75t_L
set scan_band_rows    4
set tile_scan_in      {scan_in[0]}
set tile_scan_out     {scan_out[3]}

# ======================================================================
# Placement
# ======================================================================

set place_density 0.6
set place_seed    1
set dont_use_cells {
  *_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*
}

# ======================================================================
# Clock tree
# ======================================================================

# Every port that switches meets one of these before any logic.
set port_buffer         BUFx2_ASAP7_75t_L
set buffer_cell_pattern {^BUFx}

# The memories' clock pins are taken off the clock net while the tree is
# built and hung on the register tree after it, because the builder
# would otherwise give them a tree of their own, far ahead of the
# registers. The tiles are balanced by the clock latency that their
# views give. The band's upper tree nets span up to 200 um, so they are
# cut every 60 um to keep the edges at the clock gates under 60 ps at TT.
set cts_wire_layer       M5
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_cluster_size     24
set cts_cluster_diameter 20
set cts_buffer_distance  60
set cts_max_skew         25
set cts_max_slew         60

# In R8 the top's registers sat 24 to 30 ps ahead of the tiles' registers
# at SS, flat across the hierarchy (means midway between early and late
# of 411.7 to 417.9 ps against 441.5 ps). One BUFx4 at the root of each
# subtree of top registers adds about 28 ps there.
set cts_register_lag_buffer BUFx4_ASAP7_75t_L
set cts_detached_masters {fakeram_256x64 fakeregfile_64x64}
set cts_macro_clock_pins {clk rclk wclk}
set cts_memory_buffer       BUFx12_ASAP7_75t_L
set cts_memory_buffer_delay 45
set cts_memory_lead         30
set cts_memory_reach        40

# ======================================================================
# Memory clock gates of release 1.1
# ======================================================================

# A table's read and write clock pins share one memory clock buffer, so
# one of its two gates drives its pin itself from the buffer's input.
# The write clock takes that place, since its port has 71 timed inputs
# against the read port's 7 and a gate strong enough to drive the pin
# adds the least to its edge. ICGx8DC keeps that edge within the clock
# slew limit, where the synthesized ICGx2 gave 103 ps at TT.
set eco_direct_pins   {wclk}
set eco_direct_master ICGx8DC_ASAP7_75t_L

# ======================================================================
# Timing repair
# ======================================================================

# Hold keeps 15 ps in hand, since the tap registers' hold against the
# ports moved by up to 8 ps from the global route's wires to extraction.
set repair_setup_margin 15
set repair_hold_margin  15

# The kit's delay cells are barred with its other fractional drives, but
# are freed for hold repair alone: one of them takes the place of two or
# three small buffers on a short path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ======================================================================
# Routing
# ======================================================================

set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_iterations  64
set route_seed        1

# ======================================================================
# Fill
# ======================================================================

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
