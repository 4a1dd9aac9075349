# ----------------------------------------------------------------------
# txc_tile_settings.tcl: floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

# Utilization counts the synthesized cells, with every flop at the size
# of its scan twin, over the core; taps come on top.
set utilization   0.58
set aspect_ratio  0.667
set core_margin   1.08
set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25

# ======================================================================
# Pins
# ======================================================================

# Every signal pin is on the north edge, west to east in data-flow order.
set pin_edge      north
set pin_layer     M5
set pin_size      {0.024 0.48}
set pin_order {
  col_valid col_win col_pix col_diff seg_value
  clk rst_n
  code_valid code_value
  flag_valid flag_value flag_seg
  cfg_valid cfg_addr cfg_data
  stat_valid stat_write stat_addr stat_wdata stat_rdata
  scan_en scan_in scan_out
}

# ======================================================================
# Power grid
# ======================================================================

# VDD and VSS straps alternate at half the pitch, and the M6 pattern is
# symmetric about the core's middle row, so a copy placed MX shows its
# supply pins at the same heights as one placed R0.
set grid_rail_width   0.018
set grid_m5_width     0.12
set grid_m5_pitch     5.4
set grid_m5_offset    1.35
set grid_m6_width     0.288
set grid_m6_pitch     5.4
set grid_m6_margin    0.5
set grid_pin_layer    M6

# ======================================================================
# Routing
# ======================================================================

set signal_layers     {M2 M5}
set clock_layers      {M2 M5}

# ======================================================================
# Scan
# ======================================================================

set scan_chains       4
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$}
set scan_flop_twin    {SDFHx\1_ASAP7_75t_\2}
set scan_port_buffer  BUFx2_ASAP7_75t_L
set scan_band_rows    4

# ======================================================================
# Placement
# ======================================================================

set place_density     0.68
set place_seed        1
set macro_orientations {R0 MY}
set dont_use_cells {
  *_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*
}

# ======================================================================
# Clock tree
# ======================================================================

# Every port that switches meets one of these before any logic.
set port_buffer         BUFx2_ASAP7_75t_L
set buffer_cell_pattern {^BUFx}

# The tree is built at SS to keep the clock-pin slew under 60 ps at TT
# with room to spare. Skew is bounded, since the builder would otherwise
# spend it on slack and move the port registers off the mean arrival.
set cts_wire_layer       M5
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_cluster_size     24
set cts_cluster_diameter 20
set cts_buffer_distance  0
set cts_max_skew         25
set cts_max_slew         60
set cts_detached_masters {}
set cts_macro_clock_pins {}
set cts_memory_buffer       {}
set cts_memory_buffer_delay 0
set cts_memory_lead         0
set cts_memory_reach        0

# ======================================================================
# Timing repair
# ======================================================================

# Hold keeps a margin for the extracted wires and for the flat timing of
# the top, which read hold inside a block a few ps worse than alone.
set repair_setup_margin 15
set repair_hold_margin  10

# The kit's delay cells are barred with its other fractional drives, but
# are freed for hold repair alone: one of them takes the place of two or
# three small buffers on a short path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ======================================================================
# Routing
# ======================================================================

set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1}
set route_iterations  64
set route_seed        1

# ======================================================================
# Fill
# ======================================================================

# Plain fillers only, since decap cells put in after routing can break
# the spacing to the wires beside them.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
