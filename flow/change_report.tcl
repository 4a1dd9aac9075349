# ----------------------------------------------------------------------
# change_report.tcl: timing of the pins a metal change drives
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set report $::env(REPORT_DIR)
set name   $::env(CORNER)_$::env(MODE)

read_spef $::env(SPEF)
read_constraints

# every input pin on a net that the change made
set pins {}
set mapping [open $::env(CHANGE_MAPPING)]
gets $mapping
while {[gets $mapping line] >= 0} {
  foreach connection [lrange $line 4 end] {
    lassign [split $connection =] pin net_name
    set net [get_nets -quiet $net_name]
    if {![llength $net]} {
      error "no net $net_name of the change"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $load
    }
  }
}
close $mapping
set endpoints [lsort -unique [lmap pin $pins {get_full_name $pin}]]

set output [open $report/change_$name.txt w]
foreach endpoint $endpoints {
  set setup [get_property [get_pins $endpoint] slack_max]
  set hold  [get_property [get_pins $endpoint] slack_min]
  puts $output [format "%-48s setup %8.1f  hold %8.1f" $endpoint $setup $hold]
}
close $output
puts [exec cat $report/change_$name.txt]
