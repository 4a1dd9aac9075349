# ----------------------------------------------------------------------
# txc_tile_1100_spares_settings.tcl: grade tile with spare cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] txc_tile_1100_settings.tcl]

# ======================================================================
# Spare cells
# ======================================================================

# Mix and spacing of plan section 10.2. The kit has no multiplexer, so
# an AO22 beside a spare inverter serves as one.
set spare_pitch         16.0
set spare_min_cells     1
set spare_cover_margin  4.0
set spare_distance      20.0
set spare_tie_master    TIELOx1_ASAP7_75t_L
set spare_mix           {
  inv    INVx2_ASAP7_75t_L      2
  buf    BUFx2_ASAP7_75t_L      1
  nand2  NAND2x1_ASAP7_75t_L    2
  nor2   NOR2x1_ASAP7_75t_L     2
  aoi21  AOI21x1_ASAP7_75t_L    1
  oai21  OAI21x1_ASAP7_75t_L    1
  ao22   AO22x1_ASAP7_75t_L     1
  xor2   XOR2x1_ASAP7_75t_L     1
  flop   SDFHx1_ASAP7_75t_L     2
}

# ======================================================================
# Clock tree
# ======================================================================

# Tree buffers whose loads see more than the tree's slew aim at SS are
# upsized, as at the grade's top.
set cts_resize_passes 3
