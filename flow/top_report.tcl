# ----------------------------------------------------------------------
# top_report.tcl: placed timing, size and utilization of one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner $::env(CORNER)
set report $::env(REPORT_DIR)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ======================================================================
# Timing
# ======================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report/hold_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical_$corner.rpt
report_tns -digits 1 > $report/tns_$corner.rpt

# worst endpoints, for the path reviews
set endpoints [open $report/setup_endpoints_$corner.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  puts $endpoints [format "%8.1f  %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
close $endpoints

# worst slack through each interface of the band
proc worst_through {pins delay} {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]
}
set tile_cells   [get_cells -filter "ref_name == $tile_master" *]
set memory_cells [get_cells -filter "ref_name == $buffer_master || ref_name == $table_master" *]
set interfaces [list \
  "tile inputs"    [get_pins -of_objects $tile_cells -filter "direction == input && is_clock == false"] \
  "tile outputs"   [get_pins -of_objects $tile_cells -filter "direction == output"] \
  "memory inputs"  [get_pins -of_objects $memory_cells -filter "direction == input && is_clock == false"] \
  "memory outputs" [get_pins -of_objects $memory_cells -filter "direction == output"] \
  "input ports"    [all_inputs] \
  "output ports"   [all_outputs]]
set by_interface [open $report/interfaces_$corner.txt w]
puts $by_interface [format "%-16s %10s %10s" interface setup_ps hold_ps]
foreach {name pins} $interfaces {
  puts $by_interface [format "%-16s %10s %10s" $name [worst_through $pins max] [worst_through $pins min]]
}
close $by_interface

# ======================================================================
# Summary
# ======================================================================

# Utilization counts the standard cells over the core that the tiles,
# the memories and their halos leave free.
set cell_count  0
set cell_area   0.0
set tap_area    0.0
set macro_count 0
set blocked     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set width  [$box dx]
    set height [$box dy]
    if {$halo ne "NULL"} {
      set width  [expr {$width + [$halo xMin] + [$halo xMax]}]
      set height [expr {$height + [$halo yMin] + [$halo yMax]}]
    }
    set blocked [expr {$blocked + double($width) * $height / $dbu / $dbu}]
    continue
  }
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
set free_area [expr {$core_area - $blocked}]

set summary [open $report/summary_$corner.txt w]
puts $summary "mode                 func, $corner, 5% OCV, 10% on the memories, ideal clock"
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps         %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps  %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps          %.1f" [total_negative_slack -min]]
puts $summary [format "macros               %d" $macro_count]
puts $summary [format "cells                %d" $cell_count]
puts $summary [format "cell_area_um2        %.1f" $cell_area]
puts $summary [format "core_area_um2        %.1f" $core_area]
puts $summary [format "free_area_um2        %.1f" $free_area]
puts $summary [format "utilization_pct      %.1f" [expr {100 * $cell_area / $free_area}]]
puts $summary [format "utilization_taps_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $free_area}]]
close $summary
puts [exec cat $report/summary_$corner.txt $report/interfaces_$corner.txt]
