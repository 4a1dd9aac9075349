# ----------------------------------------------------------------------
# detail_route.tcl: detailed route and its rule check
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set report $::env(REPORT_DIR)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ======================================================================
# Route
# ======================================================================

detailed_route -output_drc $report/drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed

# ======================================================================
# Rule markers
# ======================================================================

# The router's report holds one block a marker, each opened by its rule.
set markers 0
if {[file exists $report/drc.rpt]} {
  set channel [open $report/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set summary [open $report/summary.txt w]
puts $summary [format "router_markers %d" $markers]
close $summary
puts [exec cat $report/summary.txt]
if {$markers} {
  write_db $report/unfinished.odb
  error "$markers rule markers are left after detailed routing"
}

write_db $::env(OUT_DB)
