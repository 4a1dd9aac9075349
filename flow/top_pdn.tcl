# ----------------------------------------------------------------------
# top_pdn.tcl: supply grid of the top, M1 to M9
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

lassign $grid_layers grid_h_layer grid_v_layer
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer $grid_h_layer -width $grid_top_width -spacing $grid_top_spacing \
  -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_stripe -grid core -layer $grid_v_layer -width $grid_top_width -spacing $grid_top_spacing \
  -pitch $grid_top_pitch -offset $grid_top_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $grid_h_layer] -cut_pitch $grid_cut_pitch \
  -max_rows $grid_stack_rows
add_pdn_connect -grid core -layers $grid_layers -cut_pitch $grid_m9_cut_pitch

# ======================================================================
# Memories
# ======================================================================

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $buffer_master $table_master] -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_memory_m5_pitch -offset $grid_memory_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers [list M5 $grid_h_layer] -cut_pitch $grid_cut_pitch \
  -max_rows $grid_memory_stack_rows

# ======================================================================
# Tiles
# ======================================================================

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [list $tile_master] -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $grid_tile_m7_width -spacing $grid_tile_m7_spacing \
  -pitch $grid_tile_m7_pitch -offset $grid_tile_m7_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid_cut_pitch
add_pdn_connect -grid tiles -layers [list M7 $grid_h_layer] -cut_pitch $grid_cut_pitch

pdngen

# ======================================================================
# Short stacks at strap ends
# ======================================================================

# Where an M5 strap ends just inside an M8 strap, the overlap takes more
# V7 rows than V6 rows, and the outer V7 cuts lose their M7 enclosure.
# Those stacks are removed; each strap keeps its full stacks elsewhere.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set name [$via getName]
      } else {
        set name [[$box getTechLayer] getName]
      }
      set centre "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]"
      dict lappend stacks $centre [list $box $name]
    }
  }
  dict for {centre items} $stacks {
    set v6_rows ""
    set v7_rows ""
    foreach item $items {
      lassign $item box name
      regexp {^via6_7_[0-9]+_[0-9]+_([0-9]+)_} $name -> v6_rows
      regexp {^via7_8_[0-9]+_[0-9]+_([0-9]+)_} $name -> v7_rows
    }
    if {$v6_rows eq "" || $v7_rows eq "" || $v6_rows == $v7_rows} continue
    foreach item $items {
      lassign $item box name
      if {[regexp {^(VIA56|via6_7|via7_8)} $name] || $name in {M6 M7}} {
        odb::dbSBox_destroy $box
      }
    }
    incr removed
  }
}
puts "top grid: $removed stacks with unequal V6 and V7 arrays removed"

# ======================================================================
# Supply checks
# ======================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file rootname $::env(OUT_DB)]_$net.rpt
}

write_db $::env(OUT_DB)
