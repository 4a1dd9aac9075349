# ----------------------------------------------------------------------
# metal_eco.tcl: logic change on spare cells, metal only
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(ECO_MAP)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# ======================================================================
# Base cells
# ======================================================================

# Every cell's master, place and orientation before the change, to show
# after it that none was added, removed, moved or resized.
set base_cells {}
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set base_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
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

# the net above a clock net's buffers: a gate's output or the port's net
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        return $net
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [lindex $inputs 0]
  }
  error "[$net getName] lies under more than 64 tree levels"
}

# ======================================================================
# Mapping
# ======================================================================

# Every reference resolves on the base before anything changes: 'pin'
# is the net on a base pin, 'source' the same net ahead of the buffers
# and delay cells that repair put in front of the pin, 'gate' the net on a pin of an earlier gate's
# spare that the change leaves in place (a spare flop's chain output),
# 'base' a net that the base keeps by name, 'takes' a base input that the
# gate then drives, 'net' a net of the change.
set new_nets    {}
set touched     {}
set takeovers   {}
set plan        {}
set flop_clocks {}

# A spare flop's clock may hang anywhere in the tree, so with a window
# set the stage takes only flops whose clock arrives at SS within it of
# the clock of the cell that they stand in beside. Arrivals come from the
# base's extracted wires.
if {[info exists eco_flop_clock_window]} {
  read_spef $::env(BASE_SPEF)
}

proc clock_arrival {inst} {
  sta::pin_property [get_pins [$inst getName]/CLK] arrival_max_rise
}
foreach {gate kind near connections} $change_gates {
  set anchor [centre [[find_cell $near] getBBox]]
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
      gate {
        set index [lsearch -exact $plan [lindex $reference 1]]
        if {$index < 0 || $index % 5} {
          error "$gate/$pin: gate [lindex $reference 1] comes later or not at all"
        }
        set iterm [[lindex $plan [expr {$index + 2}]] findITerm [lindex $reference 2]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "$gate/$pin: [lrange $reference 1 end] is on no net"
        }
        set net [$iterm getNet]
        lappend touched $net
      }
      base {
        set net [$block findNet [lindex $reference 1]]
        if {$net eq "NULL"} {
          error "$gate/$pin: no net [lindex $reference 1] in the base"
        }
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

  # A gate that drives the D pin of an earlier flop of the change sits
  # near that flop rather than near its cell of the base, since a spare
  # gate of the smallest drive is slow on a long wire.
  if {[info exists eco_gate_near_flop] && $eco_gate_near_flop && [dict exists $pins Y]} {
    foreach {earlier earlier_kind spare distance earlier_pins} $plan {
      if {$earlier_kind eq "flop" && [dict exists $earlier_pins D] && [dict get $earlier_pins D] eq [dict get $pins Y]} {
        set anchor [centre [$spare getBBox]]
      }
    }
  }

  # The nearest free spare of the kind, and for a flop one whose clock
  # comes from the same gate or port as that of the cell it sits near.
  if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
    error "no free spare of kind $kind for $gate"
  }
  set clock_root ""
  set near_arrival ""
  set near_clock [[find_cell $near] findITerm CLK]
  if {$kind eq "flop" && $near_clock ne "NULL"} {
    set clock_root [tree_root [$near_clock getNet]]
    if {[info exists eco_flop_clock_window]} {
      set near_arrival [clock_arrival [find_cell $near]]
    }
  }
  set best ""
  foreach inst [dict get $free_spares $kind] {
    if {$clock_root ne "" && [tree_root [[$inst findITerm CLK] getNet]] ne $clock_root} continue
    if {$near_arrival ne ""} {
      set lag [expr {[clock_arrival $inst] - $near_arrival}]
      if {$lag < -[lindex $eco_flop_clock_window 0] || $lag > [lindex $eco_flop_clock_window 1]} continue
    }
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare flop on the clock of $near for $gate"
  }
  if {$near_arrival ne ""} {
    lappend flop_clocks $gate [$best getName] [expr {[clock_arrival $best] - $near_arrival}]
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  lappend plan $gate $kind $best $best_distance $pins
}

# ======================================================================
# Reconnection
# ======================================================================

global_route -start_incremental

foreach {load net} $takeovers {
  set old_net [$load getNet]
  set kept [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $load disconnect
  $old_net setDoNotTouch $kept
  $load connect $net
}

set mapping [open $report/mapping.txt w]
puts $mapping [format "%-16s %-6s %-28s %9s  %s" gate kind spare "from_um" connections]
foreach {gate kind spare distance pins} $plan {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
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
  set text {}
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin"
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend text "$pin=[$net getName]"
  }
  $spare setDoNotTouch 1
  puts $mapping [format "%-16s %-6s %-28s %9.1f  %s" $gate $kind [$spare getName] [microns $distance] [join $text]]
}
close $mapping
puts [exec cat $report/mapping.txt]

if {[llength $flop_clocks]} {
  set clocks [open $report/flop_clocks.txt w]
  puts $clocks [format "%-16s %-28s %s" gate spare clock_lag_ps]
  foreach {gate spare lag} $flop_clocks {
    puts $clocks [format "%-16s %-28s %+12.1f" $gate $spare $lag]
  }
  close $clocks
  puts [exec cat $report/flop_clocks.txt]
}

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

# ======================================================================
# Checks
# ======================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend changed "$name changed from [dict get $base_cells $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend changed "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set summary [open $report/summary.txt w]
puts $summary [format "gates_mapped         %d" [expr {[llength $plan] / 5}]]
puts $summary [format "nets_touched         %d" [llength $touched]]
puts $summary [format "cells_changed        %d" [llength $changed]]
puts $summary [format "setup_estimate_ps    %.1f" $setup_estimate]
puts $summary [format "router_markers       %d" $markers]
close $summary
puts [exec cat $report/summary.txt]

if {[llength $changed]} {
  error "the change moved cells:\n[join $changed \n]"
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
