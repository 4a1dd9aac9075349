# ----------------------------------------------------------------------
# maintenance_eco.tcl: maintenance change on a routed top
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(ECO_MAP)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)

# A top with spare cells takes the change on them, in metal alone. A top
# without them takes new cells of the map's masters beside their anchors.
set on_spares [expr {$::env(ECO_CELLS) eq "spares"}]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc is_buffer {inst} {
  regexp $::buffer_cell_pattern|^HB [[$inst getMaster] getName]
}

# ======================================================================
# Base cells
# ======================================================================

# A spare that an earlier change took drives a load other than the
# scan input of the next flop in its chain.
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
        return 1
      }
    }
  }
  return 0
}

set base_cells {}
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set base_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} $name -> kind] && ![spare_in_use $inst]} {
    dict lappend free_spares $kind $inst
  }
}

# Patterns give names as the netlist prints them, with * as the only
# wildcard, and the database keeps brackets escaped.
proc find_cell {pattern} {
  set literal [string map {[ \\[ ] \\]} $pattern]
  set found [lmap name [dict keys $::base_cells] {
    if {![string match $literal [string map {\\ {}} $name]]} continue
    set name
  }]
  if {[llength $found] != 1} {
    error "$pattern names [llength $found] cells of the base, not one"
  }
  $::block findInst [lindex $found 0]
}

proc find_pin {pattern pin} {
  set iterm [[find_cell $pattern] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$pattern has no pin $pin"
  }
  return $iterm
}

# The net of a base net's buffer tree whose nearest pin is closest to a
# point. Nets that hold cells drive are passed over, since those cells
# are too weak for more load.
proc nearest_in_tree {root x y} {
  set best NULL
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} continue
    lappend seen $net
    set held 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^HB} [[[$iterm getInst] getMaster] getName]]} {
        set held 1
      }
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getBBox]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {!$held && ($best eq "NULL" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $best
}

# ======================================================================
# Mapping
# ======================================================================

# Every reference resolves on the base before anything changes: 'pin'
# is the net on a base pin, 'source' the same net ahead of the buffers
# and delay cells in front of the pin, 'ahead' that net ahead of the
# delay cells alone, 'tree' the net of a base net's buffer tree nearest to
# the gate, 'net' a net of the change, and 'takes' a base input that the
# gate then drives.
if {!$on_spares} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

global_route -start_incremental

set new_nets  {}
set touched   {}
set takeovers {}
set plan      {}
foreach {gate kind near connections} $change_gates {
  lassign [centre [[find_cell $near] getBBox]] anchor_x anchor_y
  set pins {}
  foreach {pin reference} $connections {
    switch [lindex $reference 0] {
      pin {
        set net [[find_pin [lindex $reference 1] [lindex $reference 2]] getNet]
        if {$net eq "NULL"} {
          error "$gate/$pin: [lrange $reference 1 end] is on no net"
        }
      }
      source {
        set net [[find_pin [lindex $reference 1] [lindex $reference 2]] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
          set driver NULL
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
          set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
          error "$gate/$pin: [lrange $reference 1 end] has no source net"
        }
      }
      ahead {
        set net [[find_pin [lindex $reference 1] [lindex $reference 2]] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
          set driver NULL
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "NULL" || ![regexp {^HB} [[$driver getMaster] getName]]} break
          set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
          error "$gate/$pin: [lrange $reference 1 end] has no net ahead of its hold cells"
        }
      }
      tree {
        set root [$block findNet [lindex $reference 1]]
        if {$root eq "NULL"} {
          error "$gate/$pin: no net [lindex $reference 1] in the base"
        }
        set net [nearest_in_tree $root $anchor_x $anchor_y]
      }
      net {
        set net_name [lindex $reference 1]
        if {![dict exists $new_nets $net_name]} {
          dict set new_nets $net_name [odb::dbNet_create $block $net_name]
        }
        set net [dict get $new_nets $net_name]
      }
      takes {
        set load [find_pin [lindex $reference 1] [lindex $reference 2]]
        set net [odb::dbNet_create $block ${gate}_out]
        lappend takeovers $load $net
        lappend touched [$load getNet]
      }
      default {
        error "$gate/$pin: unknown reference $reference"
      }
    }
    lappend pins $pin $net
    lappend touched $net
  }

  if {$on_spares} {
    if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
      error "no free spare of kind $kind for $gate"
    }
    set cell ""
    foreach inst [dict get $free_spares $kind] {
      lassign [centre [$inst getBBox]] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$cell eq "" || $distance < $best_distance} {
        set cell $inst
        set best_distance $distance
      }
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $cell]
  } else {
    set master [$db findMaster [dict get $change_masters $kind]]
    if {$master eq "NULL"} {
      error "no master [dict get $change_masters $kind] for $gate"
    }
    set cell [odb::dbInst_create $block $master $gate]
    $cell setLocation $anchor_x $anchor_y
    $cell setPlacementStatus PLACED
  }
  lappend plan $gate $kind $cell [list $anchor_x $anchor_y] $pins
}

# New cells go into the room that fill leaves, every base cell locked.
if {!$on_spares} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ======================================================================
# Reconnection
# ======================================================================

foreach {load net} $takeovers {
  set old_net [$load getNet]
  set kept [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $load disconnect
  $old_net setDoNotTouch $kept
  $load connect $net
}

set mapping [open $report/mapping.txt w]
puts $mapping [format "%-16s %-6s %-28s %9s  %s" gate kind cell "from_um" connections]
foreach {gate kind cell anchor pins} $plan {
  if {$on_spares} {
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[dict exists $pins [$mterm getName]]} {
        set tie_net [$iterm getNet]
        lappend touched $tie_net
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
      }
    }
  }
  set text {}
  foreach {pin net} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$cell getName] has no pin $pin"
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend text "$pin=[$net getName]"
  }
  if {$on_spares} {
    $cell setDoNotTouch 1
  }
  lassign [centre [$cell getBBox]] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  puts $mapping [format "%-16s %-6s %-28s %9.1f  %s" $gate $kind [$cell getName] [microns $distance] [join $text]]
}
close $mapping
puts [exec cat $report/mapping.txt]

# ======================================================================
# Routing of the touched nets
# ======================================================================

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set setup_estimate [worst_slack -max]

detailed_route -output_drc $report/drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed
set markers 0
if {[file exists $report/drc.rpt]} {
  set channel [open $report/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

if {!$on_spares} {
  filler_placement $fill_cells
  global_connect
}

# ======================================================================
# Checks
# ======================================================================

# Base cells keep master, place and orientation; fill may differ only
# where new cells took its room.
set added   {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {$master in $fill_cells && !$on_spares} continue
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend changed "$name changed from [dict get $base_cells $name] to $now"
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL" && [lindex [dict get $base_cells $name] 0] ni $fill_cells} {
    lappend changed "$name removed"
  }
}
if {$on_spares && [llength $added]} {
  lappend changed "[llength $added] cells added"
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set summary [open $report/summary.txt w]
puts $summary [format "gates_mapped         %d" [expr {[llength $plan] / 5}]]
puts $summary [format "cells_added          %d" [llength $added]]
puts $summary [format "nets_touched         %d" [llength $touched]]
puts $summary [format "cells_changed        %d" [llength $changed]]
puts $summary [format "setup_estimate_ps    %.1f" $setup_estimate]
puts $summary [format "router_markers       %d" $markers]
close $summary
puts [exec cat $report/summary.txt]

if {[llength $changed]} {
  error "the change moved, removed or resized base cells:\n[join $changed \n]"
}
if {$markers} {
  write_db $report/unfinished.odb
  error "$markers rule markers are left after the change"
}

set final_dir [file dirname $::env(FINAL_DEF)]
file mkdir $final_dir
write_db      $::env(OUT_DB)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)].v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)]_pg.v
