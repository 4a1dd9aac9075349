# ----------------------------------------------------------------------
# top_place.tcl: global placement of the top's cells and its checks
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ======================================================================
# Placement
# ======================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ======================================================================
# Checks
# ======================================================================

# endpoints
# Scan inputs stay open until the stitch that follows, so only they may
# show as unconstrained here.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set timing_faults {}
foreach line [split $setup_report \n] {
  set item [string trim $line]
  if {$item eq "" || [dict exists $open_scan_inputs $item]} continue
  if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $item]} continue
  lappend timing_faults $item
}
if {[llength $timing_faults]} {
  error "timing is incomplete:\n$setup_report"
}

# Tiles keep the row orientation that turns their pins to the band,
# memories one of the two that keep their pins on a vertical edge.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp $tile_pattern $name -> index
    set allowed [expr {$index < 4 ? $tile_lower_orient : $tile_upper_orient}]
  } else {
    set allowed $macro_orientations
  }
  if {[$inst getOrient] ni $allowed} {
    error "macro $name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUT_DB)
