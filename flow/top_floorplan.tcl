# ----------------------------------------------------------------------
# top_floorplan.tcl: top outline, tiles, band macros, pins and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# instances of one master, by the index that their name carries
proc indexed {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      error "[$inst getName] has no index in its name"
    }
    dict set found $index $inst
  }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}

# ======================================================================
# Outline from the tile
# ======================================================================

set tile_lef    [$db findMaster $tile_master]
set tile_width  [microns [$tile_lef getWidth]]
set tile_height [microns [$tile_lef getHeight]]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# The step from tile to tile is rounded down to the tile grid, so that
# no channel comes out wider than the setting.
set die_height  [snap [expr {2 * $tile_height + $band_height + 2 * $edge_margin}] $row_height]
set die_width   [snap [expr {$die_aspect * $die_height}] $site_width]
set tile_step   [expr {floor(($tile_width + $tile_channel) / $tile_x_grid + 1e-6) * $tile_x_grid}]
set tiles_width [expr {3 * $tile_step + $tile_width}]
set side_margin [snap [expr {($die_width - $tiles_width) / 2}] $tile_x_grid]
if {$side_margin < $core_margin} {
  error "four tiles need [format %.2f $tiles_width] um of the [format %.2f $die_width] um die"
}
puts [format "top floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, side margin %.3f um" \
        $die_width $die_height $tile_width $tile_height [expr {$tile_step - $tile_width}] $side_margin]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ======================================================================
# Tiles
# ======================================================================

set lower_y [snap $edge_margin $row_height]
set band_y  [expr {$lower_y + $tile_height}]
set upper_y [expr {$band_y + $band_height}]
set tiles [indexed $block $tile_master $tile_pattern]
if {[llength $tiles] != 8} {
  error "[llength $tiles] tiles found, 8 expected"
}
set column_centres {}
foreach inst $tiles {
  regexp $tile_pattern [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$side_margin + $column * $tile_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation $tile_lower_orient -exact
    lappend column_centres [expr {$x + $tile_width / 2}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation $tile_upper_orient -exact
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($tile_halo_x * $dbu)}] [expr {round($tile_halo_y * $dbu)}] \
    [expr {round($tile_halo_x * $dbu)}] [expr {round($tile_halo_y * $dbu)}]
}

# ======================================================================
# Band macros
# ======================================================================

# table pairs, k below k + 4
set tables [indexed $block $table_master $table_pattern]
set table_lef    [$db findMaster $table_master]
set table_width  [microns [$table_lef getWidth]]
set table_height [microns [$table_lef getHeight]]
set stack_height [expr {2 * $table_height + 2 * $macro_halo}]
if {$stack_height + 2 * $macro_halo > $band_height} {
  error "a table pair needs $stack_height um of the $band_height um band"
}
set table_y [snap [expr {$band_y + ($band_height - $stack_height) / 2}] $memory_y_grid]
set table_pitch [expr {ceil(($table_height + 2 * $macro_halo) / $memory_y_grid - 1e-6) * $memory_y_grid}]
foreach inst $tables {
  regexp $table_pattern [string map {\\ {}} [$inst getName]] -> index
  set x [snap [expr {[lindex $column_centres [expr {$index % 4}]] - $table_width / 2}] $site_width]
  set y [expr {$index < 4 ? $table_y : $table_y + $table_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $table_orient -exact
}

# row buffers between the table columns, facing in pairs
set buffers [indexed $block $buffer_master $buffer_pattern]
set buffer_lef    [$db findMaster $buffer_master]
set buffer_width  [microns [$buffer_lef getWidth]]
set buffer_height [microns [$buffer_lef getHeight]]
if {[tcl::mathop::+ {*}$buffer_gaps] != [llength $buffers]} {
  error "[llength $buffers] row buffers for gaps of $buffer_gaps"
}
set buffer_y [snap [expr {$band_y + ($band_height - $buffer_height) / 2}] $memory_y_grid]
set next 0
foreach count $buffer_gaps gap {0 1 2} {
  set gap_left  [expr {[lindex $column_centres $gap] + $table_width / 2 + $macro_halo}]
  set gap_right [expr {[lindex $column_centres [expr {$gap + 1}]] - $table_width / 2 - $macro_halo}]
  set group_width [expr {$count * $buffer_width + ($count - 1) * $buffer_channel}]
  if {$group_width + 2 * $macro_halo > $gap_right - $gap_left} {
    error "$count row buffers need $group_width um of a [expr {$gap_right - $gap_left}] um gap"
  }
  set x [expr {($gap_left + $gap_right - $group_width) / 2}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set orient [expr {$slot % 2 ? "R0" : "MY"}]
    place_macro -macro_name [[lindex $buffers $next] getName] \
      -location [list [snap $x $site_width] $buffer_y] -orientation $orient -exact
    set x [expr {$x + $buffer_width + $buffer_channel}]
    incr next
  }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tables $buffers] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ======================================================================
# Pins
# ======================================================================

# Taps, clock, reset and scan inputs sit at the middle of the south
# edge under the lower middle channel, results at the middle of the
# north edge over the upper one.
proc port_bits {block ports} {
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list 0 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\[0-9\]+)\\\]$" $name -> index]} {
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      error "no port $port"
    }
    lappend bits {*}[lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }]
  }
  return $bits
}

set pin_height [lindex $pin_size 1]
foreach {ports y} [list $south_pins [expr {$pin_height / 2}] \
                        $north_pins [expr {$die_height - $pin_height / 2}]] {
  set bits [port_bits $block $ports]
  set start [expr {$die_width / 2 - ([llength $bits] - 1) * $pin_pitch / 2}]
  set start [expr {0.012 + [snap [expr {$start - 0.012}] 0.048]}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $pin_layer -location [list $start $y] -pin_size $pin_size
    set start [expr {$start + $pin_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] is on neither pin list"
  }
}

# ======================================================================
# Taps
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ======================================================================
# Kept nets
# ======================================================================

# Nets that a later change in metal taps keep their names: repair may
# neither buffer nor remap them.
if {[info exists keep_nets]} {
  foreach name $keep_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to keep"
    }
    $net setDoNotTouch 1
  }
}

write_db $::env(OUT_DB)
