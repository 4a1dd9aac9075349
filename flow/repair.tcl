# ----------------------------------------------------------------------
# repair.tcl: setup and hold repair behind the clock tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
read_constraints

# scan_en is left free while hold is repaired, so that the shift paths
# from each scan flop to the next get their hold cells too.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# ======================================================================
# Repair
# ======================================================================

set cells_before [llength [$block getInsts]]

# limits, and the scan_en tree that case analysis hid until now
repair_design -case_ports

repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin {*}[tool_options repair_hold]
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
foreach corner {SS FF} {
  report_clock_latency -corner $corner -digits 1 > $report/clock_latency_$corner.rpt
}

set summary [open $report/summary.txt w]
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps         %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps  %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps          %.1f" [total_negative_slack -min]]
puts $summary [format "cells_added          %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "hold_cells           %d" $hold_count]
close $summary
puts [exec cat $report/summary.txt]

write_db $::env(OUT_DB)
