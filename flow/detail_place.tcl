# ----------------------------------------------------------------------
# detail_place.tcl: port buffers, repair and legal placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ======================================================================
# Buffers and repair
# ======================================================================

buffer_ports -inputs -outputs

# scan_en is held by case analysis in functional mode, so its tree is
# built only where repair is told to take such ports too.
repair_design -case_ports
repair_timing -setup

# ======================================================================
# Legal placement
# ======================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db      $::env(OUT_DB)
write_def     [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
