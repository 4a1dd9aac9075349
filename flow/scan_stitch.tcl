# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ======================================================================
# Order
# ======================================================================

# Flops are taken in bands of rows, west to east and east to west in
# turn, and the path is cut into chains of equal length, so each chain
# covers one part of the core.
set site [[lindex [$block getRows] 0] getSite]
set band_height [expr {[$site getHeight] * $scan_band_rows}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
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

set tie_cells {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]

  set net [port_net $block "$scan_in_port\[$chain\]"]
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
  }

  # The port keeps a buffer of its own; the one that synthesis left on
  # the tied output is reused where there is one.
  set out_net [port_net $block "$scan_out_port\[$chain\]"]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [[$driver getMaster] getName] eq $scan_port_buffer} {
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    lappend tie_cells $tie_net
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  }
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}

# Tie cells that only fed the scan outputs go.
foreach tie_net [lsort -unique $tie_cells] {
  if {$tie_net eq "NULL"} continue
  set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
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
