# ----------------------------------------------------------------------
# layout_hooks.tcl: layout tool options beyond OpenROAD's
# ----------------------------------------------------------------------

# The tree builder trades skew for slack unless a bound is given, and
# aims its clock-pin slew at the libraries' limit unless told. Hold
# repair pads ends that already meet the margin unless told not to.
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      return [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]
    }
    repair_hold {
      return [list -hold_missed_only]
    }
    default {
      return {}
    }
  }
}

# The router reports each round's overflow against the capacity that
# the layer adjustments leave, and the edges that lack real tracks at
# its end. Only the last round counts.
proc check_route {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set rounds [regexp -all -inline -line {GRT-9038\].* ([0-9]+) edges short of tracks} $text]
  if {![llength $rounds]} {
    if {![regexp {GRT-0096\]} $text]} {
      error "$log holds no congestion report of the global route"
    }
    return
  }
  set short [lindex $rounds end]
  if {$short > 0} {
    error "the global route leaves $short gcell edges short of tracks"
  }
}
