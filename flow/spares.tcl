# ----------------------------------------------------------------------
# spares.tcl: spare cell clusters over the placed logic
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
# Logic by bin
# ======================================================================

# Cells are counted in square bins of the core from their placement
# behind the tree, and each bin with logic gets a cluster at the logic's
# centre, so spares follow the logic wherever it lies.
set pitch [expr {round($spare_pitch * $dbu)}]
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} {
    error "the block already holds spare [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row    [expr {($y - [$core yMin]) / $pitch}]
  dict update bins "$column $row" entry {
    if {![info exists entry]} {
      set entry {0 0 0}
    }
    lassign $entry count x_sum y_sum
    set entry [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
  }
}

# ======================================================================
# Cluster places
# ======================================================================

set centres {}
dict for {bin entry} $bins {
  lassign $entry count x_sum y_sum
  if {$count < $spare_min_cells} continue
  dict set centres $bin [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# A cell beyond the plan's distance from every cluster, such as a port
# buffer far along the die's edge, gets a cluster of its own bin at the
# centre of its bin's uncovered cells.
set reach  [expr {round(($spare_distance - $spare_cover_margin) * $dbu)}]
set points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend points {*}[$inst getLocation]
}

proc uncovered {points centres reach} {
  set far {}
  foreach {x y} $points {
    set near 0
    foreach centre [dict values $centres] {
      lassign $centre x_centre y_centre
      if {abs($x - $x_centre) + abs($y - $y_centre) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far $x $y
    }
  }
  return $far
}

set far [uncovered $points $centres $reach]
while {[llength $far]} {
  set x [lindex $far 0]
  set y [lindex $far 1]
  set home [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  set members {}
  foreach {x y} $far {
    if {[list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] eq $home} {
      lappend members $x $y
    }
  }

  # a second cluster in a bin counts its row above the core's bins
  set bin $home
  while {[dict exists $centres $bin]} {
    lset bin 1 [expr {[lindex $bin 1] + ([$core dy] + $pitch - 1) / $pitch}]
  }
  set count [expr {[llength $members] / 2}]
  set x_centre [expr {[tcl::mathop::+ {*}[lmap {x y} $members {set x}]] / $count}]
  set y_centre [expr {[tcl::mathop::+ {*}[lmap {x y} $members {set y}]] / $count}]
  dict set centres $bin [list $x_centre $y_centre]
  puts [format "spares: bin %s takes a cluster for %d uncovered cells" $bin $count]
  set far [uncovered $far $centres $reach]
}

# ======================================================================
# Clusters
# ======================================================================

set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "no tie master $spare_tie_master"
}

# Spares come after the tree, which is built for the design's own
# registers alone. A spare flop hangs on the clock net of the register
# nearest to it, so it shares its neighbours' clock, gated or not. Where
# registers lie far apart, as along the top's edges, tree buffers count
# too, so that a flop takes a tree net that passes close by instead of a
# long branch of a leaf.
#
# Where the settings ask for the free-running clock, as at the top, whose
# control registers run ungated, only nets that come from the clock port
# through buffers alone count, so that a change can take any spare flop
# for a register of the free-running clock.
if {![info exists spare_clock_on_tree]} {
  set spare_clock_on_tree 0
}
if {![info exists spare_clock_ungated]} {
  set spare_clock_ungated 0
}

proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inputs {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driven 1
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        return 0
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
    }
    if {!$driven} {
      return [llength [$net getBTerms]]
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

set sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {$spare_clock_ungated && ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    if {!$register && !($spare_clock_on_tree && [string match clkbuf_* [$inst getName]])} continue
    lappend sinks [list $net {*}[$inst getLocation]]
  }
}
if {![llength $sinks]} {
  error "no clock net reaches a register"
}

# A clock net takes one spare flop at most, so that none grows long.
set taken {}
proc nearest_clock {x y} {
  set best ""
  foreach sink $::sinks {
    lassign $sink net x_sink y_sink
    if {[dict exists $::taken $net]} continue
    set distance [expr {abs($x - $x_sink) + abs($y - $y_sink)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every clock net already holds a spare flop"
  }
  dict set ::taken $best 1
  return $best
}

set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
  set mterm
}] 0]

# Cells of a cluster stand in short rows around the centre, each spare
# beside its own tie cell, and legalisation later takes them to sites.
set row_height [expr {round(0.27 * $dbu)}]
set step       [expr {round(1.1 * $dbu)}]
set per_row    6
set clusters   0
set spares     0

dict for {bin centre} [lsort -stride 2 -index 0 -dictionary $centres] {
  lassign $bin column row
  lassign $centre x_centre y_centre
  incr clusters

  set slot 0
  foreach {kind master_name per_cluster} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare kind $kind"
    }
    for {set index 0} {$index < $per_cluster} {incr index} {
      set name spare_${column}_${row}_${kind}_${index}
      set x [expr {$x_centre + ($slot % $per_row - $per_row / 2) * $step}]
      set y [expr {$y_centre + ($slot / $per_row - 1) * $row_height}]
      incr slot

      set spare [odb::dbInst_create $block $master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      foreach inst [list $spare $tie] offset {0 0.5} {
        $inst setLocation [expr {$x + round($offset * $step)}] $y
        $inst setPlacementStatus PLACED
      }

      # every input but the clock on the tie cell
      set tie_net [odb::dbNet_create $block ${name}_low]
      [$tie findITerm [$tie_output getName]] connect $tie_net
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "CLK"} {
          $iterm connect $tie_net
        }
      }

      # Repair must leave every spare and its tie alone.
      $spare setDoNotTouch 1
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      incr spares
    }
  }
}

if {$clusters == 0} {
  error "no bin holds $spare_min_cells cells"
}
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

set logic_cells [expr {[tcl::mathop::+ {*}[lmap entry [dict values $bins] {lindex $entry 0}]]}]
puts [format "spares: %d clusters, %d spares and %d tie cells beside %d cells (%.2f%%)" \
  $clusters $spares $spares $logic_cells [expr {100.0 * $spares / $logic_cells}]]

# A spare flop farther than the settings' reach from every register or
# tree buffer, as along the top's edges, gets a clock buffer of its own
# beside it, so that no register clock pin sits at the end of a long stub.
if {![info exists spare_clock_reach]} {
  set spare_clock_reach 0
}
set clock_buffers {}
if {$spare_clock_reach > 0} {
  set reach [expr {round($spare_clock_reach * $dbu)}]
  set buffer_master [$db findMaster $spare_clock_buffer]
  foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || ![[$spare getMaster] isSequential]} continue
    lassign [$spare getLocation] x y
    set near 0
    foreach sink $sinks {
      lassign $sink net x_sink y_sink
      if {abs($x - $x_sink) + abs($y - $y_sink) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} continue
    set buffer [odb::dbInst_create $block $buffer_master clock_[$spare getName]]
    $buffer setLocation [expr {$x + $step}] $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    dict set clock_buffers [$spare getName] $buffer
  }
  global_connect
  puts "spares: [dict size $clock_buffers] spare flops take a clock buffer of their own"
}

# ======================================================================
# Legal placement
# ======================================================================

# Only the spares, their ties and their clock buffers move to legal sites.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(clock_)?spare_} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ======================================================================
# Spare flops on the tree and in the chains
# ======================================================================

# Chain links: a scan flop whose inverted output feeds the scan input of
# the next flop of its chain.
set links {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      lappend links [list $inst $iterm {*}[$inst getLocation]]
      break
    }
  }
}

# A chain's flops, walked from its scan input port through repeaters to
# the next scan input, up to a tile, a lockup latch or the scan output.
proc scan_next {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB[0-9]*)x} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_next [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
set chain_of [dict create]
set chain_count 0
for {set chain 0} {[set port [$block findBTerm "$scan_in_port\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set length 0
  while {[llength [set next_flops [scan_next $net]]] == 1} {
    set flop [lindex $next_flops 0]
    if {[dict exists $chain_of [$flop getName]]} {
      error "chain $chain meets [$flop getName] again"
    }
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $next_flops] > 1} {
    error "chain $chain forks after $length flops"
  }
  dict set chain_length $chain $length
  set chain_count [expr {$chain + 1}]
}
if {!$chain_count} {
  error "no scan input port $scan_in_port\[0\]"
}
puts "spares: chain lengths before the spares: [dict values $chain_length]"

proc link_distance {spare link} {
  lassign [$spare getLocation] x y
  lassign $link flop next x_flop y_flop
  expr {abs($x - $x_flop) + abs($y - $y_flop)}
}

# Each spare flop first takes the nearest flop that still has no spare
# behind it, so a change that takes it keeps full scan on a short stub.
set spare_flops {}
set taken [dict create]
foreach spare [$block getInsts] {
  if {![string match spare_* [$spare getName]] || ![[$spare getMaster] isSequential]} continue
  set best ""
  foreach link $links {
    set distance [link_distance $spare $link]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain link is left for [$spare getName]"
  }
  set links [lsearch -all -inline -not -exact $links $best]
  lappend spare_flops $spare
  dict set taken [$spare getName] $best
  dict incr chain_length [dict get $chain_of [[lindex $best 0] getName]]
}

# The chains then stay within one flop of each other, as scan test of a
# level wants: while two chains differ by two or more, the spare whose
# move costs the least added distance goes from a longer chain to a free
# link of a shorter one. Each move lowers the sum of the squared lengths,
# so the loop ends; where the nearest links already balance the chains
# no spare moves.
while {[tcl::mathfunc::max {*}[dict values $chain_length]] - [tcl::mathfunc::min {*}[dict values $chain_length]] > 1} {
  set best ""
  foreach spare $spare_flops {
    set link [dict get $taken [$spare getName]]
    set from [dict get $chain_of [[lindex $link 0] getName]]
    set distance [link_distance $spare $link]
    foreach free $links {
      set to [dict get $chain_of [[lindex $free 0] getName]]
      if {[dict get $chain_length $from] - [dict get $chain_length $to] < 2} continue
      set cost [expr {[link_distance $spare $free] - $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $spare $free $from $to]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "the chains differ by two or more and no spare can move"
  }
  lassign $best spare free from to
  lappend links [dict get $taken [$spare getName]]
  set links [lsearch -all -inline -not -exact $links $free]
  dict set taken [$spare getName] $free
  dict incr chain_length $from -1
  dict incr chain_length $to
  puts [format "spares: %s moves from chain %d to chain %d, %.1f um more" [$spare getName] $from $to [expr {double($best_cost) / $dbu}]]
}
puts "spares: chain lengths with the spares: [dict values $chain_length]"

# Each spare flop joins its chain behind the flop taken above, on that
# flop's scan enable, and never reroutes a chain.
set longest 0
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set best [dict get $taken [$spare getName]]
  set longest [expr {max($longest, [link_distance $spare $best])}]
  lassign $best flop next

  $spare setDoNotTouch 0
  set tie_net [[$spare findITerm SE] getNet]
  $tie_net setDoNotTouch 0
  [$spare findITerm SE] disconnect
  [$spare findITerm SI] disconnect
  $tie_net setDoNotTouch 1
  set clock_net [nearest_clock $x $y]
  if {[dict exists $clock_buffers [$spare getName]]} {
    set buffer [dict get $clock_buffers [$spare getName]]
    set local_net [odb::dbNet_create $block [$spare getName]_clock]
    $local_net setSigType CLOCK
    $buffer setDoNotTouch 0
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $local_net
    $buffer setDoNotTouch 1
    set clock_net $local_net
  }
  [$spare findITerm CLK] connect $clock_net
  [$spare findITerm SE] connect [[$flop findITerm SE] getNet]
  [$spare findITerm SI] connect [[$flop findITerm QN] getNet]
  set scan_net [odb::dbNet_create $block [$spare getName]_scan]
  $next disconnect
  $next connect $scan_net
  [$spare findITerm QN] connect $scan_net
  $spare setDoNotTouch 1
}
puts [format "spares: longest splice %.1f um from a spare flop to the flop ahead of it" [expr {double($longest) / $dbu}]]

write_db      $::env(OUT_DB)
write_def     [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
