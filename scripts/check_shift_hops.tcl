# ----------------------------------------------------------------------
# check_shift_hops.tcl: hold check on every scan hop in shift mode
# ----------------------------------------------------------------------

# Run in sta on one routed level at FF, the tile by its timing view at
# the top. Environment: LEVEL, NETLIST, SPEF, LIB_FILES, SDC.

foreach name {LEVEL NETLIST SPEF LIB_FILES SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SHIFT HOPS FAIL: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "SHIFT HOPS FAIL: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# ======================================================================
# Scan hops
# ======================================================================

proc is_buffer {instance} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# input pins on a net and on the nets behind its buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    if {[is_buffer $instance]} {
      set output [get_pins -of_objects $instance -filter "direction == output"]
      lappend loads {*}[loads_through_buffers [get_nets -of_objects $output]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# the cell output that drives a net, back through buffers and inverters,
# or nothing for a port
proc source_through_buffers {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  set instance [get_cells -of_objects $driver]
  if {[is_buffer $instance]} {
    set input [get_pins -of_objects $instance -filter "direction == input"]
    return [source_through_buffers [get_nets -of_objects $input]]
  }
  return $driver
}

set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  puts "SHIFT HOPS FAIL: no scan flop in $level"
  exit 1
}
set hops [get_pins -of_objects $scan_flops -filter "name == SI"]

# A lockup latch takes a scan flop's output at D, through buffers only.
foreach latch [all_registers -level_sensitive -cells] {
  set data [get_pins -of_objects $latch -filter "name == D"]
  set source [source_through_buffers [get_nets -of_objects $data]]
  if {$source ne "" && [string match SDF* [get_property [get_cells -of_objects $source] ref_name]]} {
    lappend hops $data
  }
}

# registers behind a clock gate, through buffers and later gates
set gated {}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
while {[llength $gates]} {
  set gate [lindex $gates 0]
  set gates [lrange $gates 1 end]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [loads_through_buffers [get_nets -of_objects $output]] {
    set instance [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $instance ref_name]]} {
      lappend gates $instance
    } else {
      dict set gated [get_full_name $instance] [get_full_name $gate]
    }
  }
}

# ======================================================================
# Hold checks
# ======================================================================

set by_name {}
foreach hop $hops {
  dict set by_name [get_full_name $hop] $hop
}

# The example is the first untimed hop behind a gate, or else the one
# with the least hold slack.
set untimed 0
set gated_hops 0
set worst ""
set example ""
foreach name [lsort [dict keys $by_name]] {
  set hop [dict get $by_name $name]
  set slack [get_property $hop slack_min]
  set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
  if {!$timed} {
    incr untimed
    set slack untimed
  } elseif {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {![dict exists $gated [get_full_name [get_cells -of_objects $hop]]]} continue
  incr gated_hops
  if {$example eq "" || ([lindex $example 1] ne "untimed" && (!$timed || $slack < [lindex $example 1]))} {
    set example [list $hop $slack]
  }
}

if {$example eq ""} {
  set path "none behind a gate"
} else {
  lassign $example hop slack
  set source [source_through_buffers [get_nets -of_objects $hop]]
  set from [expr {$source eq "" ? "input port" : [get_full_name $source]}]
  set gate [dict get $gated [get_full_name [get_cells -of_objects $hop]]]
  set timing [expr {$slack eq "untimed" ? "untimed" : [format "hold %+.1f ps" $slack]}]
  set path "$from -> [get_full_name $hop] behind $gate, $timing"
}

puts [format "SHIFT HOPS %s hops=%d untimed=%d behind_gates=%d worst_hold_ps=%s example: %s" \
        $level [dict size $by_name] $untimed $gated_hops \
        [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $path]
if {$untimed} {
  puts "SHIFT HOPS FAIL: $untimed of [dict size $by_name] scan hops of $level have no hold check in shift mode"
  exit 1
}
puts "SHIFT HOPS PASS: $level"
exit 0
