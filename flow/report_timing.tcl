# ----------------------------------------------------------------------
# report_timing.tcl: placed timing, size and utilization at SS
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ======================================================================
# Timing
# ======================================================================

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
report_checks -path_delay min_max -to [get_pins -hierarchical */ENA] -digits 1 > $report/clock_gate.rpt

# ======================================================================
# Summary
# ======================================================================

set cell_count 0
set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report/summary.txt w]
puts $summary "mode                 func, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, ideal clock"
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps         %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps  %.1f" [worst_slack -min]]
puts $summary [format "cells                %d" $cell_count]
puts $summary [format "cell_area_um2        %.1f" $cell_area]
puts $summary [format "core_area_um2        %.1f" $core_area]
puts $summary [format "utilization_pct      %.1f" [expr {100 * $cell_area / $core_area}]]
puts $summary [format "utilization_taps_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_area}]]
close $summary
puts [exec cat $report/summary.txt]
