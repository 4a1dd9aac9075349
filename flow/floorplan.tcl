# ----------------------------------------------------------------------
# floorplan.tcl: outline, rows, tracks, pins and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Outline from the synthesized area
# ======================================================================

# Flops count at the size of their scan twins, which replace them in
# the next stage but one.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $scan_flop_pattern $name]} {
    set master [$db findMaster [regsub $scan_flop_pattern $name $scan_flop_twin]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
# A level that must keep an earlier release's outline names its core in
# the settings, and the synthesized area then only sets the utilization.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area   [expr {$cell_area / $utilization}]
  set core_rows   [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]
  set core_height [expr {$core_rows * $row_height}]
  set core_sites  [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width  [expr {$core_sites * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ======================================================================
# Pins
# ======================================================================

# Free tracks along the pin edge, clear of the M5 straps.
set layer       [[$db getTech] findLayer $pin_layer]
set track_grid  [$block findTrackGrid $layer]
set strap_gap   [expr {$grid_m5_width / 2 + 0.1}]
set edge_keep   1.0
set free_xs {}
foreach x_dbu [$track_grid getGridX] {
  set x [expr {double($x_dbu) / $dbu}]
  if {$x < $core_margin + $edge_keep || $x > $die_width - $core_margin - $edge_keep} continue
  set phase [expr {fmod($x - $core_margin - $grid_m5_offset, $grid_m5_pitch / 2)}]
  if {$phase < $strap_gap || $phase > $grid_m5_pitch / 2 - $strap_gap} continue
  lappend free_xs $x
}

# Bits in the order of the settings, lowest index first.
set pin_bits {}
foreach port $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\[0-9\]+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pin order names $port, which is no port of $::env(DESIGN)"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pin_bits [lindex $bit 1]
  }
}
set signal_bterms [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
foreach name $signal_bterms {
  if {$name ni $pin_bits} {
    error "port $name is missing from the pin order"
  }
}

set pin_count [llength $pin_bits]
set slot_count [llength $free_xs]
if {$slot_count < 2 * $pin_count} {
  error "$pin_edge edge has $slot_count free tracks for $pin_count pins"
}
switch $pin_edge {
  north   { set pin_y [expr {$die_height - [lindex $pin_size 1] / 2}] }
  south   { set pin_y [expr {[lindex $pin_size 1] / 2}] }
  default { error "pins go on the north or south edge, not $pin_edge" }
}
for {set index 0} {$index < $pin_count} {incr index} {
  set slot [expr {int(($index + 0.5) * $slot_count / $pin_count)}]
  place_pin -pin_name [lindex $pin_bits $index] -layer $pin_layer \
    -location [list [lindex $free_xs $slot] $pin_y] -pin_size $pin_size
}

# ======================================================================
# Taps
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(OUT_DB)
