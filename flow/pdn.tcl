# ----------------------------------------------------------------------
# pdn.tcl: supply connections and power grid up to M6
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins

add_pdn_stripe -grid core -layer M5 -nets VDD -width $grid_m5_width \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M5 -nets VSS -width $grid_m5_width \
  -pitch $grid_m5_pitch -offset [expr {$grid_m5_offset + $grid_m5_pitch / 2}]

# M6 straps symmetric about the middle of the core: VDD centres at the
# offset plus whole pitches, VSS half a pitch later, with the same
# margin at the top and the bottom.
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set m6_span     [expr {$core_height - $grid_m6_width - 2 * $grid_m6_margin}]
set m6_vdd      [expr {int(floor($m6_span / $grid_m6_pitch)) + 1}]
set m6_offset   [expr {($core_height - ($m6_vdd - 1) * $grid_m6_pitch) / 2}]
add_pdn_stripe -grid core -layer M6 -nets VDD -width $grid_m6_width \
  -pitch $grid_m6_pitch -offset $m6_offset -number_of_straps $m6_vdd
add_pdn_stripe -grid core -layer M6 -nets VSS -width $grid_m6_width \
  -pitch $grid_m6_pitch -offset [expr {$m6_offset + $grid_m6_pitch / 2}] \
  -number_of_straps [expr {$m6_vdd - 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ======================================================================
# Supply checks
# ======================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUT_DB)
