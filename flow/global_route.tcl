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

# Where the settings name ports, every register input that they launch
# keeps a larger hold margin: a delay cell goes in front of each one under
# it, and grows a size while the input stays under it.
if {[info exists port_hold_ports]} {
  set launching [get_ports $port_hold_ports]
  set delay_cells {}
  for {set round 0} {1} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -from $launching -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $port_hold_margin] {
      lappend short [get_full_name [get_property $path endpoint]]
    }
    puts [format "port hold round %d: %d inputs under %.0f ps" $round [llength $short] $port_hold_margin]
    if {![llength $short]} break
    if {$round == [llength $hold_cells]} {
      error "[llength $short] inputs from $port_hold_ports are still under the port hold margin, first [lindex $short 0]"
    }
    foreach pin_name $short {
      if {[dict exists $delay_cells $pin_name]} {
        set cell [dict get $delay_cells $pin_name]
        set size [lsearch $hold_cells [get_property $cell ref_name]]
        replace_cell $cell [lindex $hold_cells [expr {$size + 1}]]
        continue
      }
      set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin_name] \
                  -buffer_name hold_port -net_name hold_port_net]
      dict set delay_cells $pin_name $cell
    }
    estimate_parasitics -global_routing
  }
  puts "port hold: [dict size $delay_cells] delay cells"

  # The delay cells come after setup repair, so where the settings ask
  # for it setup is repaired once more around them, with the cells held.
  if {[info exists port_hold_setup_repair] && $port_hold_setup_repair} {
    set held [dict values $delay_cells]
    if {[llength $held]} {
      set_dont_touch $held
    }
    repair_timing -setup -setup_margin $repair_setup_margin
    if {[llength $held]} {
      unset_dont_touch $held
    }
  }
}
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
