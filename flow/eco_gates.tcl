# ----------------------------------------------------------------------
# eco_gates.tcl: new cells of a functional change on the routed top
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(ECO_CHANGES)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The database escapes the brackets of flattened instance names.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {path} {
  set cut [string last / $path]
  set inst_name [string range $path 0 [expr {$cut - 1}]]
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the routed top"
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $path in the routed top"
  }
  return $iterm
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc is_buffer {inst} {
  regexp $::buffer_cell_pattern|^HB [[$inst getMaster] getName]
}

# Every net that carries the same signal as the given nets through
# buffers, up to the driver that is no buffer and down to every load.
proc buffer_tree {nets} {
  set roots {}
  foreach net $nets {
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_buffer $driver]} break
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    lappend roots $net
  }
  set tree {}
  set queue [lsort -unique $roots]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $tree} continue
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}

# distance from a point to the nearest pin of a net
proc reach {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ======================================================================
# New cells
# ======================================================================

# Every cell that stands is locked, so that only the new cells move
# when the rows are legalized again, into the room that fill leaves.
remove_fillers
set start_cells [$block getInsts]
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Each new cell takes its pins off the memory clock buffer that drove
# them and is fed from that buffer's input, so that it adds little to
# the memory's clock edge. Where the pins are all that the buffer drove,
# the cell goes in ahead of the buffer and beside it, and the buffer
# still drives the pins. A pin of eco_direct_pins is driven by the cell
# itself, sized eco_direct_master and placed beside the pin, just
# outside the macro. An input that carries the signal of the path the
# cell enters takes the buffer's input net; any other input takes the
# nearest net that carries its signal.
set direct_cells {}
set other_cells {}
foreach {name master_name output load_paths inputs} $eco_cells {
  set pin [lindex [split [lindex $load_paths 0] /] end]
  if {$pin in $eco_direct_pins} {
    lappend direct_cells $name $master_name $output $load_paths $inputs
  } else {
    lappend other_cells $name $master_name $output $load_paths $inputs
  }
}

set added {}
set touched {}
set halo [expr {round(1.0 * $dbu)}]
foreach {name master_name output load_paths inputs} [concat $direct_cells $other_cells] {
  set loads [lmap path $load_paths {find_iterm $path}]
  set path_net [[lindex $loads 0] getNet]
  foreach load $loads {
    if {[$load getNet] ne $path_net} {
      error "the pins that $name takes over are not on one net"
    }
  }
  set buffer [driver_of $path_net]
  if {$buffer eq "NULL" || ![is_buffer $buffer]} {
    error "the pins that $name takes over are not driven by a buffer"
  }
  set buffer_input [input_of $buffer]
  set feed [$buffer_input getNet]

  set others 0
  foreach iterm [$path_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $loads} {
      incr others
    }
  }
  set direct [expr {[[[lindex $loads 0] getMTerm] getName] in $eco_direct_pins}]
  if {$direct} {
    if {!$others} {
      error "$name would leave [$buffer getName] driving nothing"
    }
    set master_name $eco_direct_master
    set anchor [lindex $loads 0]
  } elseif {$others} {
    error "$name takes over only some of the pins of [$buffer getName]"
  } else {
    set anchor $buffer_input
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }

  lassign [centre [$anchor getBBox]] pin_x pin_y
  if {$direct} {
    set macro_box [[$anchor getInst] getBBox]
    if {abs($pin_x - [$macro_box xMin]) <= abs($pin_x - [$macro_box xMax])} {
      set cell_x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
    } else {
      set cell_x [expr {[$macro_box xMax] + $halo}]
    }
  } else {
    set cell_x $pin_x
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  $inst setLocation $cell_x $pin_y
  $inst setPlacementStatus PLACED
  lappend added $inst

  set net [odb::dbNet_create $block [db_name "[regsub {\.[^.]*$} $name {}].gated_clock"]]
  $net setSigType [$path_net getSigType]
  if {$direct} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
  } else {
    # The flow keeps its memory clock buffers untouched; this one only
    # takes a new input net and stands as before.
    $buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $net
    $buffer setDoNotTouch 1
  }
  [$inst findITerm $output] connect $net
  lappend touched $net $path_net $feed

  foreach {pin anchor_paths} $inputs {
    if {$anchor_paths eq "through"} {
      set input_net $feed
    } else {
      set nets [lsort -unique [lmap path $anchor_paths {[find_iterm $path] getNet}]]
      set input_net NULL
      foreach candidate [buffer_tree $nets] {
        set distance [reach $candidate $pin_x $pin_y]
        if {$input_net eq "NULL" || $distance < $best} {
          set input_net $candidate
          set best $distance
        }
      }
    }
    [$inst findITerm $pin] connect $input_net
    lappend touched $input_net
    puts [format "eco: %s/%s on %s" $name $pin [$input_net getName]]
  }
  puts [format "eco: %s %s at (%.3f, %.3f), %s" $name $master_name \
          [expr {double($cell_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
          [expr {$direct ? "drives [join $load_paths]" : "ahead of [$buffer getName]"}]]
}

detailed_placement
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ======================================================================
# Global route of the changed nets
# ======================================================================

# Nets whose pins changed are routed anew.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set setup_estimate [worst_slack -max]
set hold_estimate  [worst_slack -min]

# ======================================================================
# Route, fill and check
# ======================================================================

detailed_route -output_drc $report/drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed
set markers 0
if {[file exists $report/drc.rpt]} {
  set channel [open $report/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set summary [open $report/summary.txt w]
puts $summary [format "cells_added          %d" [llength $added]]
puts $summary [format "gates_added          %d" [expr {[llength $eco_cells] / 5}]]
puts $summary [format "nets_touched         %d" [llength [lsort -unique $touched]]]
puts $summary [format "setup_estimate_ps    %.1f" $setup_estimate]
puts $summary [format "hold_estimate_ps     %.1f" $hold_estimate]
puts $summary [format "router_markers       %d" $markers]
close $summary
puts [exec cat $report/summary.txt]
if {$markers} {
  write_db $report/unfinished.odb
  error "$markers rule markers are left after the change"
}

write_db $::env(OUT_DB)
