# ----------------------------------------------------------------------
# scan_chains.tcl: trace every scan chain of a netlist
# ----------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

set block [ord::get_db_block]

# ======================================================================
# Cell roles
# ======================================================================

# A chain may pass buffers, inverters and lockup latches between scan
# flops. Only the scan flop costs a shift cycle, and its one output is
# QN, so each scan flop inverts.
proc cell_role {master_name} {
  switch -regexp -- $master_name {
    {^SDF}         { return scan_flop }
    {^DFF}         { return plain_flop }
    {^(DLL|DHL)}   { return latch }
    {^(BUF|HB)}    { return buffer }
    {^INV}         { return inverter }
    default        { return other }
  }
}

set flops {}
foreach inst [$block getInsts] {
  set role [cell_role [[$inst getMaster] getName]]
  if {$role in {scan_flop plain_flop}} {
    dict set flops [$inst getName] $role
  }
}

# ======================================================================
# Trace
# ======================================================================

# Next element of a chain behind a net, through buffers, inverters and
# latches: a list of {kind name inversions}, where kind is flop or port.
proc chain_loads {net inversions depth} {
  if {$depth > 64} {
    error "scan path through net [$net getName] is deeper than 64 cells"
  }
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch [cell_role [[$inst getMaster] getName]] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend loads [list flop [$inst getName] $inversions]
        }
      }
      buffer - inverter - latch {
        if {$pin ni {A D}} continue
        set step [expr {[cell_role [[$inst getMaster] getName]] eq "inverter"}]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend loads {*}[chain_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match "$::env(SCAN_IN)\\\[*\\\]" [$bterm getName]]} continue
  $bterm getName
}]]
if {[llength $ports] == 0} {
  error "no $::env(SCAN_IN) port"
}

set output [open $::env(CHAINS_OUT) w]
set visited {}
set total 0
foreach port $ports {
  regexp {\[([0-9]+)\]$} $port -> chain
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "$port is not connected"
  }
  set length 0
  set inversions 0
  while 1 {
    set loads [chain_loads $net 0 0]
    if {[llength $loads] != 1} {
      error "chain $chain after $length flops: [llength $loads] scan loads ($loads)"
    }
    lassign [lindex $loads 0] kind name step
    incr inversions $step
    if {$kind eq "port"} {
      if {$name ne "$::env(SCAN_OUT)\[$chain\]"} {
        error "chain $chain leaves at $name"
      }
      break
    }
    if {[dict exists $visited $name]} {
      error "chain $chain reaches $name a second time"
    }
    dict set visited $name $chain
    incr length
    incr inversions
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at $name, whose QN is open"
    }
  }
  puts $output "chain $chain length $length inversions $inversions"
  incr total $length
}

# ======================================================================
# Flop count and tile order
# ======================================================================

set missing [lmap name [dict keys $flops] {
  if {[dict exists $visited $name]} continue
  set name
}]

# Chain k of the top runs through the chains of tile k.
set misplaced {}
set partition_flops 0
if {[info exists ::env(PARTITION)]} {
  dict for {name chain} $visited {
    if {![regexp "^$::env(PARTITION)(\[0-9\]+)/" $name -> partition]} continue
    incr partition_flops
    if {$partition != $chain} {
      lappend misplaced $name
    }
  }
}

puts $output "flops [dict size $flops] chained $total unchained [llength $missing]"
close $output
if {[llength $missing]} {
  error "[llength $missing] flops on no chain, among them [lrange $missing 0 4]"
}
if {[info exists ::env(PARTITION)] && $partition_flops == 0} {
  error "no flop of $::env(PARTITION)* on any chain"
}
if {[llength $misplaced]} {
  error "[llength $misplaced] flops on the chain of another tile, among them [lrange $misplaced 0 4]"
}
puts "tile flops on their own chains: $partition_flops"
