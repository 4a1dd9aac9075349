# ----------------------------------------------------------------------
# abstract.tcl: LEF or one corner's timing view of a level
# ----------------------------------------------------------------------

# One corner's libraries are loaded a session. With several loaded, every
# view would take the slow corner's clock-to-output and hide hold misses
# at the level above.
source [file dirname [info script]]/load.tcl

# ======================================================================
# Timing view
# ======================================================================

# The routed level is timed on its extracted wires with the tree it has,
# so the view carries the clock latency from the pin to the registers.
if {[info exists ::env(OUT_LIB)]} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    read_constraints
  } else {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(OUT_LIB)
}

# ======================================================================
# Abstract
# ======================================================================

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
