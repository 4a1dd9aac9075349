# ----------------------------------------------------------------------
# eco_hold.tcl: hold at the memory inputs after a change round
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
read_constraints
unset_case_analysis [get_ports $scan_enable]

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# every data input of the memories, by pin name
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_detached_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in $cts_macro_clock_pins} continue
    dict set memory_pins "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
  }
}

# ======================================================================
# Delay cells
# ======================================================================

# The memory clock gates make each memory's clock later by their own
# delay, which takes from the hold margin at the memory's inputs, in
# both modes. A delay cell goes in front of each input that is left
# under the flow's hold margin, and grows a size while the input stays
# under it. The new wires are short, so the extracted wires of the round
# before stand for the rest while sizes are chosen.
remove_fillers
set standing [$block getInsts]
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

unset_dont_use $hold_cells
set delay_cells {}
set touched {}
for {set round 0} {1} {incr round} {
  set short {}
  dict for {pin_name iterm} $memory_pins {
    if {[get_property [get_pins $pin_name] slack_min] < $repair_hold_margin} {
      lappend short $pin_name
    }
  }
  puts [format "hold round %d: %d memory inputs under %.0f ps" $round [llength $short] $repair_hold_margin]
  if {![llength $short]} break
  if {$round == [llength $hold_cells]} {
    error "[llength $short] memory inputs are still under the hold margin, first [lindex $short 0]"
  }

  foreach pin_name $short {
    set iterm [dict get $memory_pins $pin_name]
    if {[dict exists $delay_cells $pin_name]} {
      set cell [dict get $delay_cells $pin_name]
      set size [lsearch $hold_cells [[$cell getMaster] getName]]
      replace_cell [get_cells [$cell getName]] [lindex $hold_cells [expr {$size + 1}]]
      continue
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin_name] \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name hold_memory -net_name hold_memory_net]
    set cell [$block findInst [get_full_name $cell]]
    $cell setPlacementStatus PLACED
    dict set delay_cells $pin_name $cell
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm getNet] ne "NULL" && [[$cell_iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$cell_iterm getNet]
      }
    }
  }
}
set_dont_use $hold_cells

detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set sizes {}
dict for {pin_name cell} $delay_cells {
  dict incr sizes [[$cell getMaster] getName]
}
puts "hold cells by size: $sizes"

# ======================================================================
# Route, fill and check
# ======================================================================

set markers 0
if {[dict size $delay_cells]} {
  detailed_route -output_drc $report/drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed
  if {[file exists $report/drc.rpt]} {
    set channel [open $report/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set summary [open $report/summary.txt w]
puts $summary [format "hold_cells_added     %d" [dict size $delay_cells]]
puts $summary [format "nets_touched         %d" [llength [lsort -unique $touched]]]
puts $summary [format "setup_before_ps      %.1f" $setup_before]
puts $summary [format "hold_before_ps       %.1f" $hold_before]
puts $summary [format "router_markers       %d" $markers]
close $summary
puts [exec cat $report/summary.txt]
if {$markers} {
  write_db $report/unfinished.odb
  error "$markers rule markers are left after the hold round"
}

# ======================================================================
# Final views
# ======================================================================

set final_dir [file dirname $::env(FINAL_DEF)]
file mkdir $final_dir
write_db      $::env(OUT_DB)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)].v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] [file rootname $::env(FINAL_DEF)]_pg.v
