# ----------------------------------------------------------------------
# eco.tcl: one change round on a routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ======================================================================
# Parasitics of the routed layout
# ======================================================================

# The sign-off's own parasitics are read where a round starts from its
# report, else the layout is extracted here.
if {[info exists ::env(ECO_SPEF_SS)]} {
  read_spef -corner SS $::env(ECO_SPEF_SS)
  read_spef -corner FF $::env(ECO_SPEF_FF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $report/before.spef
  read_spef $report/before.spef
}
read_constraints
unset_case_analysis [get_ports $scan_enable]

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ======================================================================
# Change
# ======================================================================

# Cells that stand are locked, so that only new and resized cells move
# when the rows are legalized again.
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $repair_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $repair_hold_margin {*}[tool_options repair_hold]
  set_dont_use $hold_cells
}

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  } elseif {[dict get $standing $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed cell are routed anew, since their
# pins may have moved.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental

# ======================================================================
# Route, fill and check
# ======================================================================

detailed_route -output_drc $report/drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $report/drc.rpt]} {
  set channel [open $report/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set summary [open $report/summary.txt w]
puts $summary [format "changed_cells        %d" [llength $changed]]
puts $summary [format "rerouted_nets        %d" $rerouted]
puts $summary [format "setup_before_ps      %.1f" $setup_before]
puts $summary [format "hold_before_ps       %.1f" $hold_before]
puts $summary [format "router_markers       %d" $markers]
close $summary
puts [exec cat $report/summary.txt]
if {$markers} {
  write_db $report/unfinished.odb
  error "$markers rule markers are left after the change"
}

write_db  $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(OUT_DB)].v
