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
  txc_top {
    aspect_exact     2.0
    pin_sides {
      south {clk rst_n tap_valid tap_pkt tap_last tap_data scan_en scan_in}
      north {res_valid res_pkt res_last res_data scan_out}
    }
    tile_master      txc_tile
    tile_count       8
    tile_orients     {R0 MX}
    channel_max      12.0
    macro_count      15
    macro_orients    {R0 MY}
    macro_halo       2.0
    lockup_pattern   {^DLLx[0-9]+_ASAP7_75t_}
    scan_chains      8
    grid_layers      {M8 M9}
    grid_top_layer   M9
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
  # taps, and on a routed layout the fill and decap cells, are no logic
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

if {[dict exists $target utilization]} {
  set placed_utilization [expr {$cell_area / $core_area}]
  set want [dict get $target utilization]
  result "utilization setting" [expr {abs($utilization - $want) < 1e-6}] \
    [format "%.3f, target %.3f" $utilization $want]
  result "utilization placed" \
    [expr {$placed_utilization >= $want - 0.01 && $placed_utilization <= $want + [dict get $target utilization_gain]}] \
    [format "%.3f, allowed %.3f to %.3f" $placed_utilization [expr {$want - 0.01}] [expr {$want + [dict get $target utilization_gain]}]]
}

if {[dict exists $target aspect_max]} {
  set aspect_setting [expr {max($aspect_ratio, 1.0 / $aspect_ratio)}]
  result "aspect setting" [expr {$aspect_setting <= [dict get $target aspect_max] + 1e-3}] \
    [format "%.3f:1, at most %.1f:1" $aspect_setting [dict get $target aspect_max]]
  result "aspect placed" [expr {$aspect <= [dict get $target aspect_max] + 1e-3}] \
    [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
}

# The top's die is a rectangle of exactly the given aspect, wider than high.
if {[dict exists $target aspect_exact]} {
  set want [dict get $target aspect_exact]
  result "aspect setting" [expr {abs($die_aspect - $want) < 1e-6}] [format "%.3f:1, target %.1f:1" $die_aspect $want]
  result "aspect placed" [expr {$die_width > $die_height && abs($aspect - $want) < 1e-3}] \
    [format "%.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]
}

# ======================================================================
# Pins
# ======================================================================

proc on_edge {box die side} {
  switch $side {
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    west  { expr {[$box xMin] == [$die xMin]} }
  }
}

if {[dict exists $target pin_edge]} {
  set edge [dict get $target pin_edge]
  result "pin edge setting" [expr {$pin_edge eq $edge}] "$pin_edge, target $edge"
  set long_edge [expr {$die_width >= $die_height ? "north south" : "east west"}]
  result "pin edge is long" [expr {!([dict get $target pin_edge_long]) || $edge in $long_edge}] \
    "long edges are $long_edge"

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
}

# Each port of the top lies on the side that the target names for it,
# and the settings list it there.
if {[dict exists $target pin_sides]} {
  set side_faults {}
  set wrong_layer {}
  set port_count 0
  set sides [dict get $target pin_sides]
  foreach {side ports} $sides {
    set listed [expr {$side eq "south" ? $south_pins : $north_pins}]
    if {[lsort $listed] ne [lsort $ports]} {
      lappend side_faults "settings put {$listed} on the $side edge"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} port
    set side ""
    foreach {edge ports} $sides {
      if {$port in $ports} {
        set side $edge
      }
    }
    set bpins [$bterm getBPins]
    if {$side eq "" || ![llength $bpins]} {
      lappend side_faults "$name has no side"
      continue
    }
    incr port_count
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {![on_edge $box $die $side]} {
      lappend side_faults "$name is off the $side edge"
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
      lappend wrong_layer $name
    }
  }
  result "pin sides" [expr {![llength $side_faults]}] \
    [expr {[llength $side_faults] ? [join [lrange $side_faults 0 3] "; "] : "$port_count ports, [join [dict keys $sides] { and }] as named"}]
  result "pin layer" [expr {![llength $wrong_layer]}] \
    [expr {[llength $wrong_layer] ? "not on $pin_layer: [lrange $wrong_layer 0 5]" : $pin_layer}]
}

# ======================================================================
# Macros and keep-outs
# ======================================================================

# Hardened tiles are checked apart from the memories.
set tiles {}
if {[dict exists $target tile_master]} {
  set tile_master [dict get $target tile_master]
  set tiles  [lmap inst $macros { if {[[$inst getMaster] getName] ne $tile_master} continue; set inst }]
  set macros [lmap inst $macros { if {[[$inst getMaster] getName] eq $tile_master} continue; set inst }]
}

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

# Tiles stand in two rows, the lower one R0 and the upper one MX, so
# that every signal pin faces the band between them, and the plain
# channels between neighbours in a row are no wider than the target.
if {[dict exists $target tile_count]} {
  set by_index {}
  foreach inst $tiles {
    if {![regexp $tile_pattern [$inst getName] -> index]} {
      lappend by_index bad [$inst getName]
      continue
    }
    dict set by_index $index $inst
  }
  set row_size [expr {[dict get $target tile_count] / 2}]
  result "tile count" [expr {[llength $tiles] == [dict get $target tile_count] && [dict size $by_index] == [llength $tiles]}] \
    "[llength $tiles], target [dict get $target tile_count]"
  lassign [dict get $target tile_orients] lower_orient upper_orient
  result "tile orientation setting" [expr {$tile_lower_orient eq $lower_orient && $tile_upper_orient eq $upper_orient}] \
    "lower $tile_lower_orient, upper $tile_upper_orient, target $lower_orient and $upper_orient"

  set orient_faults {}
  set facing_faults {}
  foreach {index inst} $by_index {
    if {$index eq "bad"} continue
    set lower [expr {$index < $row_size}]
    set want [expr {$lower ? $lower_orient : $upper_orient}]
    if {[$inst getOrient] ne $want} {
      lappend orient_faults "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      if {$lower ? [$pin_box yMax] != [$box yMax] : [$pin_box yMin] != [$box yMin]} {
        lappend facing_faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result "tile orientation" [expr {![llength $orient_faults]}] \
    [expr {[llength $orient_faults] ? [lrange $orient_faults 0 3] : "lower row $lower_orient, upper row $upper_orient"}]
  result "tile pins face the band" [expr {![llength $facing_faults]}] \
    [expr {[llength $facing_faults] ? "not on the band edge: [lrange $facing_faults 0 3]" : "every signal pin"}]

  set channel_faults {}
  set widths {}
  set band {}
  for {set row 0} {$row < 2} {incr row} {
    set row_tiles {}
    for {set column 0} {$column < $row_size} {incr column} {
      set index [expr {$row * $row_size + $column}]
      if {[dict exists $by_index $index]} {
        lappend row_tiles [[dict get $by_index $index] getBBox]
      }
    }
    if {[llength $row_tiles] != $row_size} {
      lappend channel_faults "row $row has [llength $row_tiles] tiles"
      continue
    }
    lappend band [expr {$row ? [tcl::mathfunc::min {*}[lmap box $row_tiles { $box yMin }]] : [tcl::mathfunc::max {*}[lmap box $row_tiles { $box yMax }]]}]
    for {set column 1} {$column < $row_size} {incr column} {
      set width [expr {double([[lindex $row_tiles $column] xMin] - [[lindex $row_tiles $column-1] xMax]) / $dbu}]
      lappend widths [format %.3f $width]
      if {$width <= 0 || $width > [dict get $target channel_max] + 1e-6} {
        lappend channel_faults [format "row %d channel %d is %.3f um" $row $column $width]
      }
    }
  }
  result "tile channels" [expr {![llength $channel_faults]}] \
    [expr {[llength $channel_faults] ? [join [lrange $channel_faults 0 3] "; "] : "[lsort -unique $widths] um, at most [dict get $target channel_max] um"}]

  # memories in the band between the rows
  if {[llength $band] == 2} {
    lassign $band band_bottom band_top
    set outside [lmap inst $macros {
      set box [$inst getBBox]
      if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
      $inst getName
    }]
    result "memories in the band" [expr {![llength $outside]}] \
      [expr {[llength $outside] ? "outside: [lrange $outside 0 3]" : [format "%.3f to %.3f um" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]}]
  }
}

# ======================================================================
# Scan chains
# ======================================================================

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB[0-9]*)x} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  string match INVx* [[$inst getMaster] getName]
}

# The net at the root of a clock tree: a clock net is followed back
# through the tree's buffers to the gate or port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver] || [is_inverter $driver]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# Loads that a net reaches through buffers and inverters: scan inputs
# of flops, data inputs of lockup latches, scan inputs of tiles, and
# ports.
proc scan_loads {net} {
  global target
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
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal]} {
          lappend found {*}[scan_loads [$iterm_out getNet]]
        }
      }
    } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[dict exists $target lockup_pattern] && [regexp [dict get $target lockup_pattern] $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[dict exists $target tile_master] && $master eq [dict get $target tile_master] &&
              [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list tile $inst $index]
    }
  }
  return $found
}

set scan_flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
set plain_flops [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(SDFH|ICG)x} $name]} continue
  if {[dict exists $target lockup_pattern] && [regexp [dict get $target lockup_pattern] $name]} continue
  set name
}]
result "flops with scan" [expr {![llength $plain_flops] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] others"

set chain_count [dict get $target scan_chains]
result "chain setting" [expr {$scan_chains == $chain_count}] "$scan_chains, target $chain_count"

# Each chain is walked from its input port. A tile's chain j runs from
# its scan_in[j] to its scan_out[j]. At the top, chain k runs through
# its share of flops, one lockup latch on the clock of the share's last
# flop, and then chains 0 up of tile k in order.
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
  set latches {}
  set tile_pins {}
  set last_flop ""
  set end ""
  while {1} {
    set steps [lmap load $loads { if {[lindex $load 0] eq "port"} continue; set load }]
    set ports [lmap load $loads { if {[lindex $load 0] ne "port"} continue; lindex $load 1 }]
    if {[llength $steps] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if {![llength $steps]} {
      set end $ports
      break
    }
    lassign [lindex $steps 0] kind inst index
    if {[dict exists $visited [$inst getName]] && $kind ne "tile"} {
      lappend chain_faults "chain $chain meets [$inst getName] again"
      break
    }
    switch $kind {
      flop {
        if {[llength $latches] || [llength $tile_pins]} {
          lappend chain_faults "chain $chain has band flops after its latch"
        }
        dict set visited [$inst getName] $chain
        incr length
        set last_flop $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
      }
      latch {
        dict set visited [$inst getName] $chain
        if {$last_flop ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne [clock_root [[$last_flop findITerm CLK] getNet]]} {
          lappend chain_faults "[$inst getName] is not on the clock of [$last_flop getName]"
        }
        lappend latches [$inst getName]
        set loads [scan_loads [[$inst findITerm Q] getNet]]
      }
      tile {
        lappend tile_pins "[$inst getName]/$index"
        if {[llength $tile_pins] > 16} {
          lappend chain_faults "chain $chain loops through [$inst getName]"
          break
        }
        set loads [scan_loads [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
    }
  }
  if {$end ne [list "$scan_out_port\[$chain\]"]} {
    lappend chain_faults "chain $chain ends at {$end}"
  }
  if {[dict exists $target tile_master]} {
    set tile_name [expr {[dict exists $by_index $chain] ? [[dict get $by_index $chain] getName] : "tile $chain"}]
    set want_pins [lmap index {0 1 2 3} { format "%s/%d" $tile_name $index }]
    if {$tile_pins ne $want_pins} {
      lappend chain_faults "chain $chain passes tile chains {$tile_pins}"
    }
    if {[llength $latches] != 1 || ![llength $tile_pins]} {
      lappend chain_faults "chain $chain has [llength $latches] lockup latches"
    }
  } elseif {[llength $latches] || [llength $tile_pins]} {
    lappend chain_faults "chain $chain holds latches or tiles"
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [llength [lmap name [dict keys $visited] {
  set inst [$block findInst $name]
  if {![is_scan_flop $inst]} continue
  set name
}]]}]
if {$unchained} {
  lappend chain_faults "$unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths $lengths differ by more than one"
}
result "scan chains" [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "[expr {[llength $tiles] ? "band flops" : "lengths"}] $lengths"}]

# scan enable tree
# SE pins, and the tiles' scan_en pins, count where the port reaches
# them through buffers and an even number of inverters.
proc is_enable_pin {iterm} {
  global target
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SE"} {
    return 1
  }
  expr {[dict exists $target tile_master] && $pin eq "scan_en" &&
        [[[$iterm getInst] getMaster] getName] eq [dict get $target tile_master]}
}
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
    } elseif {[is_enable_pin $iterm]} {
      lset counts $inverted [expr {[lindex $counts $inverted] + 1}]
    }
  }
  return $counts
}
set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_fanout [llength [$enable_net getITerms]]
lassign [count_enable $enable_net 0] enable_pins inverted_pins
set se_pins [llength [lmap inst [$block getInsts] { if {[$inst findITerm SE] eq "NULL"} continue; set inst }]]
incr se_pins [llength $tiles]
result "scan enable tree" \
  [expr {$enable_fanout <= [dict get $target scan_tree_fanout] && $enable_pins == $se_pins && !$inverted_pins}] \
  "port fanout $enable_fanout, $enable_pins of $se_pins enable pins reached, $inverted_pins inverted"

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
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
result "wires within layers" [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? "above limit: [lrange [lsort -unique $high_wires] 0 3]" : "signals to $routing_top, supplies to $grid_top"}]

# The top's grid straps run on its own layers for both supplies.
if {[dict exists $target grid_layers]} {
  set want [dict get $target grid_layers]
  result "grid layer setting" [expr {$grid_layers eq $want}] "$grid_layers, target $want"
  set grid_faults {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend grid_faults "no net $name"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach layer $want {
      if {![dict exists $layers $layer]} {
        lappend grid_faults "$name has no straps on $layer"
      }
    }
  }
  result "grid straps" [expr {![llength $grid_faults]}] \
    [expr {[llength $grid_faults] ? [join $grid_faults "; "] : "VDD and VSS on [join $want { and }]"}]
}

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
