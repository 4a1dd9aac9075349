# ----------------------------------------------------------------------
# check_floorplan.tcl: floorplan and scan targets of a placed level
# ----------------------------------------------------------------------

# Runs in openroad on a placed DEF. Settings come from the environment:
# LEVEL, SETTINGS (the flow's settings), LIMITS (the locked limits),
# DEF and LEF_FILES. Each target is held against the settings and
# against the placed design, and any miss ends the run with exit 1.

# ======================================================================
# Targets by level
# ======================================================================

set targets {
  txc_tile {
    utilization      0.58
    utilization_gain 0.06
    aspect_max       1.5
    pin_edge         north
    pin_edge_long    1
    macro_count      0
    macro_orients    {R0 MY}
    macro_halo       0
    scan_chains      4
    grid_top_layer   M6
    scan_tree_fanout 64
  }
}

set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  puts stderr "no targets for level $level"
  exit 2
}
set target [dict get $targets $level]
source $::env(SETTINGS)

# routing limit from the locked limits
set limits_channel [open $::env(LIMITS)]
set limits_text [read $limits_channel]
close $limits_channel
if {![regexp -line {^\s*\[routing\]\s*$(?:\n(?!\[).*)*?\n\s*top_layer\s*=\s*"(M[0-9])"} $limits_text -> routing_top]} {
  puts stderr "$::env(LIMITS) gives no routing top_layer"
  exit 2
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set results {}
proc result {name ok text} {
  global results
  lappend results [list $name [expr {$ok ? "pass" : "FAIL"}] $text]
}
proc level_of {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

# ======================================================================
# Utilization and aspect
# ======================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_utilization [expr {$cell_area / $core_area}]
set want [dict get $target utilization]
result "utilization setting" [expr {abs($utilization - $want) < 1e-6}] \
  [format "%.3f, target %.3f" $utilization $want]
result "utilization placed" \
  [expr {$placed_utilization >= $want - 0.01 && $placed_utilization <= $want + [dict get $target utilization_gain]}] \
  [format "%.3f, allowed %.3f to %.3f" $placed_utilization [expr {$want - 0.01}] [expr {$want + [dict get $target utilization_gain]}]]

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set aspect_setting [expr {max($aspect_ratio, 1.0 / $aspect_ratio)}]
result "aspect setting" [expr {$aspect_setting <= [dict get $target aspect_max] + 1e-3}] \
  [format "%.3f:1, at most %.1f:1" $aspect_setting [dict get $target aspect_max]]
result "aspect placed" [expr {$aspect <= [dict get $target aspect_max] + 1e-3}] \
  [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

# ======================================================================
# Pins
# ======================================================================

set edge [dict get $target pin_edge]
result "pin edge setting" [expr {$pin_edge eq $edge}] "$pin_edge, target $edge"
set long_edge [expr {$die_width >= $die_height ? "north south" : "east west"}]
result "pin edge is long" [expr {!([dict get $target pin_edge_long]) || $edge in $long_edge}] \
  "long edges are $long_edge"

proc on_edge {box die side} {
  switch $side {
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    west  { expr {[$box xMin] == [$die xMin]} }
  }
}

set off_edge {}
set wrong_layer {}
set pin_positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend off_edge $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {![on_edge $box $die $pin_edge]} {
    lappend off_edge $name
  }
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend wrong_layer $name
  }
  regsub {\[[0-9]+\]$} $name {} port
  set position [expr {$pin_edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict lappend pin_positions $port $position
}
result "pins on $pin_edge edge" [expr {![llength $off_edge]}] \
  [expr {[llength $off_edge] ? "off: [lrange $off_edge 0 5]" : "[llength [$block getBTerms]] ports"}]
result "pin layer" [expr {![llength $wrong_layer]}] \
  [expr {[llength $wrong_layer] ? "not on $pin_layer: [lrange $wrong_layer 0 5]" : $pin_layer}]

# groups follow the settings' order without overlap
set previous_end -1
set previous_port ""
set order_faults {}
foreach port $pin_order {
  if {![dict exists $pin_positions $port]} {
    lappend order_faults "$port has no pin"
    continue
  }
  set positions [lsort -integer [dict get $pin_positions $port]]
  if {[lindex $positions 0] <= $previous_end} {
    lappend order_faults "$port starts before $previous_port ends"
  }
  set previous_end [lindex $positions end]
  set previous_port $port
}
foreach port [dict keys $pin_positions] {
  if {$port ni $pin_order} {
    lappend order_faults "$port is not in the pin order"
  }
}
result "pin order" [expr {![llength $order_faults]}] \
  [expr {[llength $order_faults] ? [join [lrange $order_faults 0 3] "; "] : "[llength $pin_order] groups in order"}]

# ======================================================================
# Macros and keep-outs
# ======================================================================

result "macro count" [expr {[llength $macros] == [dict get $target macro_count]}] \
  "[llength $macros], target [dict get $target macro_count]"
set orient_faults [lmap inst $macros {
  if {[$inst getOrient] in [dict get $target macro_orients]} continue
  format "%s %s" [$inst getName] [$inst getOrient]
}]
result "macro orientation" [expr {![llength $orient_faults]}] \
  [expr {[llength $orient_faults] ? [lrange $orient_faults 0 3] : "all in [dict get $target macro_orients]"}]

set halo_want [expr {round([dict get $target macro_halo] * $dbu)}]
set halo_faults [lmap inst $macros {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [$halo xMin] >= $halo_want && [$halo yMin] >= $halo_want &&
      [$halo xMax] >= $halo_want && [$halo yMax] >= $halo_want} continue
  $inst getName
}]
result "macro halos" [expr {![llength $halo_faults]}] \
  [expr {[llength $halo_faults] ? "short: [lrange $halo_faults 0 3]" : "[llength $macros] macros, at least [dict get $target macro_halo] um"}]

# ======================================================================
# Scan chains
# ======================================================================

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)x} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  string match INVx* [[$inst getMaster] getName]
}

# Loads that a net reaches through buffers and inverters: scan inputs
# and ports.
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal]} {
          lappend found {*}[scan_loads [$iterm_out getNet]]
        }
      }
    } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

set scan_flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
set plain_flops [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [regexp {^(SDFH|ICG)x} $name]} continue
  set name
}]
result "flops with scan" [expr {![llength $plain_flops] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] others"

set chain_count [dict get $target scan_chains]
result "chain setting" [expr {$scan_chains == $chain_count}] "$scan_chains, target $chain_count"

set visited [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in_bterm eq "NULL"} {
    lappend chain_faults "no port $scan_in_port\[$chain\]"
    continue
  }
  set loads [scan_loads [$in_bterm getNet]]
  set length 0
  set end ""
  while {1} {
    set flops [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
    set ports [lmap load $loads { if {[lindex $load 0] ne "port"} continue; lindex $load 1 }]
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if {![llength $flops]} {
      set end $ports
      break
    }
    set inst [lindex $flops 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] again"
      break
    }
    dict set visited [$inst getName] $chain
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {$end ne [list "$scan_out_port\[$chain\]"]} {
    lappend chain_faults "chain $chain ends at {$end}"
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
if {$unchained} {
  lappend chain_faults "$unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths $lengths differ by more than one"
}
result "scan chains" [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "lengths $lengths"}]

# scan enable tree
# SE pins count where the port reaches them through buffers and an even
# number of inverters.
proc count_enable {net inverted} {
  set counts {0 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [expr {$inverted ^ [is_inverter $inst]}]
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal]} {
          set counts [lmap a $counts b [count_enable [$iterm_out getNet] $next] { expr {$a + $b} }]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lset counts $inverted [expr {[lindex $counts $inverted] + 1}]
    }
  }
  return $counts
}
set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_fanout [llength [$enable_net getITerms]]
lassign [count_enable $enable_net 0] enable_pins inverted_pins
set se_pins [llength [lmap inst [$block getInsts] { if {[$inst findITerm SE] eq "NULL"} continue; set inst }]]
result "scan enable tree" \
  [expr {$enable_fanout <= [dict get $target scan_tree_fanout] && $enable_pins == $se_pins && !$inverted_pins}] \
  "port fanout $enable_fanout, $enable_pins of $se_pins SE pins reached, $inverted_pins inverted"

# ======================================================================
# Routing layers
# ======================================================================

set top_level [level_of $tech $routing_top]
foreach {name value} [list "signal layers" [lindex $signal_layers end] \
                           "clock layers" [lindex $clock_layers end] \
                           "pin layer" $pin_layer] {
  result "$name setting" [expr {[level_of $tech $value] <= $top_level}] "$value, limit $routing_top"
}
set grid_top [dict get $target grid_top_layer]
result "grid pin setting" [expr {$grid_pin_layer eq $grid_top}] "$grid_pin_layer, target $grid_top"

set high_wires {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? [level_of $tech $grid_top] : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
result "wires within layers" [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? "above limit: [lrange [lsort -unique $high_wires] 0 3]" : "signals to $routing_top, supplies to $grid_top"}]

# ======================================================================
# Verdict
# ======================================================================

set failed 0
foreach item $results {
  lassign $item name state text
  puts [format "%-4s  %-24s %s" $state $name $text]
  if {$state ne "pass"} {
    set failed 1
  }
}
if {$failed} {
  puts "floorplan check of $level: FAIL"
  exit 1
}
puts "floorplan check of $level: pass"
exit 0
