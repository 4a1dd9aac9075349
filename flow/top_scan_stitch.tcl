# ----------------------------------------------------------------------
# top_scan_stitch.tcl: top chains through the band and the tiles
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# ======================================================================
# Tiles and band
# ======================================================================

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp $tile_pattern [$inst getName] -> index]} {
    error "[$inst getName] has no index in its name"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != $scan_chains} {
  error "[dict size $tiles] tiles for $scan_chains chains"
}
set band_bottom [tcl::mathfunc::max {*}[lmap index {0 1 2 3} { [[dict get $tiles $index] getBBox] yMax }]]
set band_top    [tcl::mathfunc::min {*}[lmap index {4 5 6 7} { [[dict get $tiles $index] getBBox] yMin }]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set die_width   [[$block getDieArea] dx]

# ======================================================================
# Order
# ======================================================================

# The band's flops are taken round a loop, west to east through the
# lower half and back through the upper half, and the loop is cut into
# equal shares. The lower shares go to tiles 0 to 3 and the upper ones
# to tiles 7 to 4, so each share lies on the side of its own tile.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set key [expr {$y < $band_middle ? $x : 2 * $die_width - $x}]
  lappend flops [list $key $inst]
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

set site [[lindex [$block getRows] 0] getSite]
set row_band_height [expr {[$site getHeight] * $scan_band_rows}]
set shares {}
for {set share 0} {$share < $scan_chains} {incr share} {
  set first [expr {$share * $flop_count / $scan_chains}]
  set last  [expr {($share + 1) * $flop_count / $scan_chains - 1}]
  set chain [expr {$share < 4 ? $share : 3 * $scan_chains / 2 - 1 - $share}]

  # bands of rows, west to east and east to west in turn
  set ordered {}
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $row_band_height}]
    lappend ordered [list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

  # The share ends at the end that lies nearer its tile's scan input.
  set tile_pin [[dict get $tiles $chain] findITerm $tile_scan_in]
  lassign [centre [$tile_pin getBBox]] pin_x pin_y
  if {[distance [lindex $ordered 0] $pin_x $pin_y] < [distance [lindex $ordered end] $pin_x $pin_y]} {
    set ordered [lreverse $ordered]
  }
  dict set shares $chain $ordered
}

# ======================================================================
# Stitch
# ======================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers and tie cells that drive nothing any more go, back to the
# first net that still has a load or a port.
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} return
    set next "NULL"
    set inst [driver $net]
    if {$inst ne "NULL"} {
      if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} return
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_port_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile [dict get $tiles $chain]
  set ordered [dict get $shares $chain]

  # The tile's first chain hangs on the scan input port, through any
  # buffers that placement added, and is taken off it.
  set in_net [port_net $block "$scan_in_port\[$chain\]"]
  set tile_input [$tile findITerm $tile_scan_in]
  set net [$tile_input getNet]
  while {$net ne $in_net} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "[$tile getName]/$tile_scan_in is not driven by $scan_in_port\[$chain\]"
    }
    set net [[$inst findITerm A] getNet]
  }
  set net [$tile_input getNet]
  $tile_input disconnect
  drop_unloaded $net

  # scan input port to the tile, through the band's share
  set net $in_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
  }

  # The last flop of the share and the tile sit on different clock
  # trees, so a latch that opens on the low phase of the share's clock
  # holds the bit for half a cycle against the tile's later edge.
  set last_flop [lindex $ordered end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_Q"]
  [$lockup findITerm Q] connect $lockup_net
  $tile_input connect $lockup_net
  $lockup setLocation {*}[$last_flop getLocation]
  $lockup setPlacementStatus PLACED

  # Whatever drove the scan output port in the netlist gives way to a
  # buffer from the tile's last chain.
  set out_net [port_net $block "$scan_out_port\[$chain\]"]
  set inst [driver $out_net]
  if {$inst ne "NULL"} {
    set input [$inst findITerm A]
    set old_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    drop_unloaded $old_net
  }
  set tile_output [$tile findITerm $tile_scan_out]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $block $tile $tile_scan_out]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[centre [$tile_output getBBox]]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $ordered] band flops, lockup latch, [$tile getName]"
}
global_connect

# ======================================================================
# Checks
# ======================================================================

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
if {[string trim $setup_report] ne ""} {
  error "timing is incomplete:\n$setup_report"
}

write_db $::env(OUT_DB)
