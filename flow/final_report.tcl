# ----------------------------------------------------------------------
# final_report.tcl: extracted timing of one corner and mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)
set name   $::env(CORNER)_$::env(MODE)

read_spef $::env(SPEF)
read_constraints

# ======================================================================
# Paths and limits
# ======================================================================

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report/setup_$name.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report/hold_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical_$name.rpt
report_clock_skew -digits 1 > $report/clock_skew_$name.rpt
report_clock_latency -digits 1 > $report/clock_latency_$name.rpt

# ======================================================================
# Clock network slew
# ======================================================================

# Every pin on a clock net counts: tree buffers, the gate and the
# register and memory clock pins.
set clock_slew 0.0
set clock_slew_pin none
set clock_pins 0
set slew_file [open $report/clock_slew_$name.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set slew [get_property $pin slew_max]
    puts $slew_file [format "%7.1f  %s" $slew $pin_name]
    incr clock_pins
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin $pin_name
    }
  }
}
close $slew_file
if {!$clock_pins} {
  error "no pin on a clock net"
}

# ======================================================================
# Summary
# ======================================================================

set cell_count 0
set cell_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}

set summary [open $report/summary_$name.txt w]
puts $summary [format "corner_mode          %s" $name]
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps         %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps  %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps          %.1f" [total_negative_slack -min]]
puts $summary [format "clock_pin_slew_ps    %.1f (%s)" $clock_slew $clock_slew_pin]
puts $summary [format "cells                %d" $cell_count]
puts $summary [format "cell_area_um2        %.1f" $cell_area]
puts $summary [format "hold_cells           %d" $hold_count]
close $summary
puts [exec cat $report/summary_$name.txt $report/clock_latency_$name.rpt]
