# ----------------------------------------------------------------------
# cts.tcl: clock tree and its report
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform prices clock wires at about 51 ohm/um, where the tree is
# routed on the upper signal layer at about 19.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# ======================================================================
# Port buffers
# ======================================================================

# Setup repair at placement can take out the buffer of an input port.
# Every input that drives logic gets one back here, and every port
# buffer is kept from now on, since each port must meet a buffer first.
proc is_buffer {inst} {
  regexp $::buffer_cell_pattern [[$inst getMaster] getName]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
      continue
    }
    if {![llength $loads]} continue
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
                  -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
    puts "port buffer: $name gets [get_full_name $buffer]"
  } else {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} continue
    if {![is_buffer $driver]} {
      error "output $name is driven by [$driver getName], which is no buffer"
    }
    set_dont_touch [get_cells [$driver getName]]
  }
}
puts "port buffers: $port_buffers put back"

# ======================================================================
# Memory clock pins
# ======================================================================

# The tree builder puts memories on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and
# join the register tree once it stands.
#
# A memory clock pin that a clock gate of its own drives (release 1.1,
# plan section 5.5) keeps its gate, and the gate's clock pin takes the
# memory pin's place: it leaves the clock net now and joins the memory's
# clock buffer later. The gate, at the size that the settings name,
# drives the memory pin itself.
proc gate_of {iterm} {
  set net [$iterm getNet]
  set gate NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    } elseif {[[$other getMTerm] getName] ni $::cts_macro_clock_pins} {
      return NULL
    }
  }
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    return $gate
  }
  return NULL
}

set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_detached_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_macro_clock_pins} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set gate [gate_of $iterm]
    if {$gate ne "NULL"} {
      if {![info exists cts_memory_gate_master]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has a clock gate of its own, and the settings name no size for it"
      }
      $gate swapMaster [$db findMaster $cts_memory_gate_master]
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      puts "memory clock gate: [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName] as $cts_memory_gate_master"
      set iterm [$gate findITerm CLK]
    }
    lappend detached [list $iterm [[$iterm getNet] getName] [$inst getName] [expr {$gate ne "NULL"}]]
    $iterm disconnect
  }
}

# ======================================================================
# Tree
# ======================================================================

set cts_options {}
if {$cts_buffer_distance > 0} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options {*}[tool_options clock_tree_synthesis]

# ======================================================================
# Top registers behind the tiles' registers
# ======================================================================

# The tree balances each tile's clock pin by the insertion delay of the
# tile's view and leaves the top's own registers ahead of the tiles'
# registers, while the port budgets count from the mean arrival over
# both. Every subtree that holds top registers alone gets one buffer at
# its root, which moves all of them later by about the same time.
proc register_subtree {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set below [register_subtree [$output getNet]]
      if {![llength $below]} {
        return {}
      }
      lappend registers {*}$below
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $iterms]}
}

if {[info exists cts_register_lag_buffer]} {
  estimate_parasitics -placement
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [register_subtree $net]]} continue
    set parent_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set parent_registers [llength [register_subtree [$input getNet]]]
        }
      }
    }
    if {!$parent_registers} {
      lappend roots $net
    }
  }

  set registers {}
  foreach net $roots {
    lappend registers {*}[register_subtree $net]
  }
  set before [mean_arrival $registers]
  foreach net $roots {
    set buffer [insert_buffer -buffer_cell $cts_register_lag_buffer -net [get_nets [$net getName]] \
                  -buffer_name register_lag -net_name register_clock]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
  puts [format "register lag: %d subtrees, %d registers, mean arrival %.1f ps before and %.1f ps after" \
          [llength $roots] [llength $registers] $before [mean_arrival $registers]]
}

# ======================================================================
# Memory clock pins on the tree
# ======================================================================

# Each memory gets a clock buffer of its own beside its clock pins, so
# that no tree net takes their 25 fF pins and the long wire to them. The
# buffer joins the net of its own clock's tree, within reach, whose edge
# at that point comes latest but no later than the registers' mean
# arrival less the lead and the buffer's own delay, or else earliest.
# The memories need 50 ps of hold at every input, and an early edge
# saves hold cells there, while their inputs keep ample setup slack.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net above the tree's buffers
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return $net
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[llength $detached]} {
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # Register clock pins and the input pins of tree cells, by the root of
  # their tree, with place and slow-corner arrival.
  set registers {}
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set root [[tree_root $net] getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict lappend registers $root $arrival
      }
      dict lappend taps $root [list $net {*}[centre $iterm] $arrival]
    }
  }

  # clock pins by memory
  set memories {}
  # A lag buffer at a gate's output leaves the gate on a net of its own,
  # so each memory's tree is found again from the net it was taken from.
  foreach entry $detached {
    lassign $entry iterm root_name memory gated
    set root_name [[tree_root [$block findNet $root_name]] getName]
    dict lappend memories $memory [list $iterm $root_name $gated]
  }

  set reach [expr {round($cts_memory_reach * $dbu)}]
  dict for {name entries} $memories {
    set root_name [lindex $entries 0 1]
    if {![dict exists $registers $root_name]} {
      error "the tree of $root_name reaches no register beside $name"
    }
    set arrivals [dict get $registers $root_name]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $cts_memory_lead - $cts_memory_buffer_delay}]
    if {[lindex $entries 0 2]} {
      set target [expr {$target - $cts_memory_gate_delay}]
    }
    lassign [centre [lindex $entries 0 0]] pin_x pin_y
    set best {}
    foreach tap [dict get $taps $root_name] {
      lassign $tap net tap_x tap_y arrival
      set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
      if {$distance > $reach} continue
      set miss [expr {$arrival - $target}]
      if {$best eq {}} {
        set better 1
      } elseif {$miss <= 0} {
        set better [expr {[lindex $best 1] > 0 || $miss > [lindex $best 1]}]
      } else {
        set better [expr {$miss < [lindex $best 1]}]
      }
      if {$better} {
        set best [list $net $miss $distance]
      }
    }
    if {$best eq {}} {
      error "no net of the tree of $root_name lies within $cts_memory_reach um of $name"
    }
    lassign $best feed miss distance

    set pins {}
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm connect $feed
      lappend pins [get_pins [pin_name $iterm]]
    }
    set buffer [insert_buffer -buffer_cell $cts_memory_buffer -load_pins $pins \
                  -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                  -buffer_name memory_clock_buffer -net_name memory_clock]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    set_dont_touch $buffer
    puts [format "memory clock: %s from %s on %s, %.1f um away, %+.1f ps from the aim" \
            $name $root_name [$feed getName] [expr {double($distance) / $dbu}] $miss]
  }

  # arrivals after the change, by kind of clock pin
  estimate_parasitics -placement
  set kinds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set kind [$master getName]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set kind register
      } else {
        continue
      }
      dict lappend kinds $kind [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    }
  }
  dict for {kind arrivals} $kinds {
    set arrivals [lsort -real $arrivals]
    puts [format "clock arrival at SS: %-18s %5d pins, %6.1f to %6.1f ps, mean %6.1f ps" $kind [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}

# ======================================================================
# Weak tree buffers
# ======================================================================

# The builder can leave a small buffer driving a net whose loads lie far
# apart. Where the slowest edge at the loads of a tree buffer's net is
# over the tree's slew aim at SS, the buffer takes the next size of the
# tree's list, and again if that is not enough. Port, lag and memory
# clock buffers keep the size that they were given.
if {[info exists cts_resize_passes]} {
  for {set pass 1} {$pass <= $cts_resize_passes} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
      set size [lsearch $cts_buffers [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $cts_buffers] - 1} continue
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set slew 0.0
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
      }
      if {$slew <= $cts_max_slew} continue
      if {[$inst isDoNotTouch]} {
        puts [format "weak tree buffers: %s keeps its size, %.1f ps at its loads" [$inst getName] $slew]
        continue
      }
      $inst swapMaster [$db findMaster [lindex $cts_buffers [expr {$size + 1}]]]
      incr resized
    }
    puts "weak tree buffers: pass $pass resized $resized"
    if {!$resized} break
  }
}

# ======================================================================
# Constraints behind the tree
# ======================================================================

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

report_cts -out_file $report/cts.rpt
foreach corner {SS FF} {
  report_clock_skew -corner $corner -digits 1 > $report/clock_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $report/clock_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [exec cat $report/clock_latency_SS.rpt $report/clock_latency_FF.rpt]

write_db $::env(OUT_DB)
