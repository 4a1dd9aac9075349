# ----------------------------------------------------------------------
# top_place.tcl: global placement of the top's cells in the band
# ----------------------------------------------------------------------

# ======================================================================
# Design
# ======================================================================

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ======================================================================
# Placement
# ======================================================================

set_routing_layers -signal M2-M7
global_placement -density 0.6

# ======================================================================
# Report and save
# ======================================================================

report_design_area
write_db $::env(OUT_DB)
