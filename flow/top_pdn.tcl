# ----------------------------------------------------------------------
# top_pdn.tcl: supply grid of txc_top, M1 to M9
# ----------------------------------------------------------------------

# ======================================================================
# Grid plan
# ======================================================================
#
# M9 (vertical) and M8 (horizontal) carry the top's grid and are its
# supply pins. Standard cells in the band hang on M1 and M2 rails, which
# M5 straps join to M8 through stacked vias. The macros' supply pins are
# M4 stripes, reached by the same M5 straps and by denser ones over each
# macro. The tiles' supply pins are M6 stripes whose offsets the upper
# row mirrors, so M7 straps over every tile cross each of them whatever
# its offset and rise to M8.
#
# Sizing at 2.0% of the supply (14 mV at 0.70 V), for about 108 mW of
# macro power, 8 x 12 mW of tiles (estimated from their area) and 15 mW
# of top cells, 330 mA a rail:
#
#   band load     (108 + 15) mW over 400 x 68 um     = 6.5 uA/um2
#   M8 and M9     1.6 um every 5.4 um a net, so the 0.34 and 0.36 ohm/sq
#                 layers act as a 1.2 ohm/sq mesh: about 3 mV between
#                 feed points 50 um apart
#   M5            0.12 um every 5.4 um a net, fed from M8 every 5.4 um:
#                 under 1 mV along a strap
#   over a table  15 mW a stack of two on 8.4 x 56 um, so M5 straps every
#                 1.08 um over every memory
#   over a tile   17 mA through ten M7 straps of 0.544 um, 8.64 um apart

# ======================================================================
# Design
# ======================================================================

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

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

# Cut pitches of 0.078 um (V5 to V7) and 0.114 um (V8) hold the via
# arrays to the cut spacing rules, which the default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Memories
# ======================================================================

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.36
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078

# ======================================================================
# Tiles
# ======================================================================

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {txc_tile} -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.96 -pitch 8.64 -offset 2.16
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

pdngen

# ======================================================================
# Checks and save
# ======================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file rootname $::env(OUT_DB)]_$net.rpt
}

write_db $::env(OUT_DB)
