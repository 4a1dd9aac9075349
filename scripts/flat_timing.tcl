# ----------------------------------------------------------------------
# flat_timing.tcl: one mode and corner of the whole design, flat
# ----------------------------------------------------------------------

# Run by scripts/check_flat_timing.sh in sta, one corner a session. The
# top's and the tile's routed netlists are linked into one design, each
# level's extracted wires are read (the tile's once for each copy), and
# the top's constraints of the mode time every path across the tile
# boundary as one, without the tile's timing view in between.
#
# Environment: LIB_FILES, TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF,
# TILE_INSTANCES, SDC, MODE (func or shift), CHECK (setup or hold),
# REPORT (file prefix).

foreach name {LIB_FILES TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF TILE_INSTANCES SDC MODE CHECK REPORT} {
  if {![info exists ::env($name)]} {
    puts "FLAT ERROR: $name is not set"
    exit 2
  }
}
if {$::env(MODE) ni {func shift}} {
  puts "FLAT ERROR: MODE is $::env(MODE), not func or shift"
  exit 2
}
set check $::env(CHECK)
if {$check ni {setup hold}} {
  puts "FLAT ERROR: CHECK is $check, not setup or hold"
  exit 2
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set report $::env(REPORT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design txc_top

# parasitics: the top's nets, then each tile copy's own
read_spef $::env(TOP_SPEF)
foreach instance $::env(TILE_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FLAT ERROR: no tile instance $instance"
    exit 2
  }
  read_spef -path $instance $::env(TILE_SPEF)
}

# The clocks are propagated through both levels' trees; the constraints'
# port budgets then count from the mean arrival at every register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# In shift mode the constraints must hold every scan flop, the tiles'
# included, on its scan input, and leave each clock gate's test enable
# free. A gate whose test enable is held at 1 passes no rising edge.
if {$::env(MODE) eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] \
                      -filter "name == SE"]
  if {![llength $scan_enables]} {
    puts "FLAT ERROR: no scan flop SE pin"
    exit 2
  }
  set free 0
  foreach pin $scan_enables {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      incr free
    }
  }
  if {$free} {
    puts "FLAT ERROR: $free of [llength $scan_enables] scan flops are not held on their scan input"
    exit 2
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      puts "FLAT ERROR: the test enable [get_full_name $pin] is held at 1"
      exit 2
    }
  }
}

# every edge-triggered register must see a clock
set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked [llength [all_registers -edge_triggered -clock_pins -clock [all_clocks]]]
set unclocked [expr {$registers - $clocked}]

# ======================================================================
# Reports
# ======================================================================

report_parasitic_annotation > $report.annotation.rpt
report_checks -path_delay $delay -group_path_count 20 -digits 1 -fields {slew cap fanout} \
  > $report.paths.rpt

# one line for the wrapper: the worst slack in ps and the number of
# endpoints that fail, over every path group
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint]
if {![llength $paths]} {
  puts "FLAT ERROR: no timed path"
  exit 1
}
set worst ""
set failing 0
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr failing
  }
}

# worst path that crosses a tile pin, to show the boundary is timed flat
set tile_pins {}
foreach instance $::env(TILE_INSTANCES) {
  lappend tile_pins {*}[get_pins $instance/*]
}
set crossing [find_timing_paths -path_delay $delay -through $tile_pins -group_path_count 1]
if {![llength $crossing]} {
  puts "FLAT ERROR: no timed path through a tile pin"
  exit 1
}
set crossing_slack [expr {[[lindex $crossing 0] slack] * 1e12}]

puts [format "FLAT RESULT check=%s registers=%d unclocked=%d endpoints=%d failing=%d worst_ps=%.1f crossing_ps=%.1f" \
        $check $registers $unclocked [llength $paths] $failing $worst $crossing_slack]
exit 0
