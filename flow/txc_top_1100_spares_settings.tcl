# ----------------------------------------------------------------------
# txc_top_1100_spares_settings.tcl: grade top with spare cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] txc_top_1100_settings.tcl]

# ======================================================================
# Spare cells
# ======================================================================

# Mix and spacing of plan section 10.2. The top's logic is sparse beside
# its memories, so its bins are wider than the tile's.
set spare_pitch         32.0
set spare_min_cells     1
set spare_cover_margin  4.0
set spare_distance      36.0
set spare_tie_master    TIELOx1_ASAP7_75t_L
set spare_clock_on_tree 1
set spare_clock_ungated 1
set spare_clock_reach  20.0
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_mix           {
  inv    INVx2_ASAP7_75t_L      2
  buf    BUFx2_ASAP7_75t_L      1
  nand2  NAND2x1_ASAP7_75t_L    1
  nor2   NOR2x1_ASAP7_75t_L     1
  aoi21  AOI21x1_ASAP7_75t_L    1
  oai21  OAI21x1_ASAP7_75t_L    1
  ao22   AO22x1_ASAP7_75t_L     1
  xor2   XOR2x1_ASAP7_75t_L     1
  flop   SDFHx1_ASAP7_75t_L     1
}

# ======================================================================
# Kept nets
# ======================================================================

# the result register's status select, which synthesis keeps by name too
set keep_nets {status_sent}

# ======================================================================
# Global route
# ======================================================================

# setup repair once more around the port hold cells
set port_hold_setup_repair 1
