# ----------------------------------------------------------------------
# top_scan_swap.tcl: replace every band flop by its scan twin
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "$scan_enable reaches no net"
}

# The kit's scan flop has two more pins than its plain twin, so each
# flop is rebuilt under its own name with the same connections. The
# scan input stays open until the chains are stitched by location after
# the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $name]} continue
  set twin [$db findMaster [regsub $scan_flop_pattern $name $scan_flop_twin]]
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# Any other sequential cell would leave a flop off the chains. The
# tiles carry their own chains, and the memories hold no flops.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)x} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan swap: $swapped flops"

write_db $::env(OUT_DB)
