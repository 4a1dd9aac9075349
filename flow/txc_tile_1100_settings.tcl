# ----------------------------------------------------------------------
# txc_tile_1100_settings.tcl: the tile of the 1,100 MHz grade
# ----------------------------------------------------------------------

# The grade takes every setting of the 1.0 tile and keeps its outline,
# so that the chip can take either grade in the same place (plan
# section 9).
source [file join [file dirname [info script]] txc_tile_settings.tcl]

# ======================================================================
# Floorplan
# ======================================================================

# core of plan section 4.4, inside the same 1.08 um ring
set core_size {84.834 56.700}
