# ----------------------------------------------------------------------
# fill.tcl: filler cells and the final database, DEF and netlist
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# ======================================================================
# Fill
# ======================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ======================================================================
# Final views
# ======================================================================

# The database and DEF are written ahead of any extraction, which drops
# the router's patches.
set final_dir [file dirname $::env(FINAL_DEF)]
file mkdir $final_dir
write_db      $::env(OUT_DB)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)].v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)]_pg.v
