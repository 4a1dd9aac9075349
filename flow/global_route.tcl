# ----------------------------------------------------------------------
# global_route.tcl: global route and repair on routed wires
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $cts_wire_layer

# ======================================================================
# Route
# ======================================================================

# The route is kept only with no gcell edge short of real tracks.
log_begin $report/global_route.log
global_route -congestion_report_file $report/congestion.rpt -verbose
log_end
check_route $report/global_route.log
estimate_parasitics -global_routing
read_constraints
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -global_routing

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ======================================================================
# Repair on routed wires
# ======================================================================

set cells_before [llength [$block getInsts]]
# The slew, load and fanout limits are repaired only where one is broken,
# since the repair otherwise buffers thousands of nets that meet them.
global_route -start_incremental
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] ||
    [sta::max_fanout_violation_count]} {
  repair_design
}
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin {*}[tool_options repair_hold]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report/congestion_repair.rpt

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
foreach corner {SS FF} {
  report_clock_latency -corner $corner -digits 1 > $report/clock_latency_$corner.rpt
}

set summary [open $report/summary.txt w]
puts $summary [format "setup_before_repair_ps %.1f" $setup_before]
puts $summary [format "hold_before_repair_ps  %.1f" $hold_before]
puts $summary [format "worst_setup_slack_ps   %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps           %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps    %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps            %.1f" [total_negative_slack -min]]
puts $summary [format "cells_added            %d" [expr {[llength [$block getInsts]] - $cells_before}]]
close $summary
puts [exec cat $report/summary.txt]

write_db $::env(OUT_DB)
