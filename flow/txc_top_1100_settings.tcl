# ----------------------------------------------------------------------
# txc_top_1100_settings.tcl: the top of the 1,100 MHz grade
# ----------------------------------------------------------------------

# The grade takes every setting of the 1.0 top: the floorplan derives
# the same die from the grade tile's outline, which is the 1.0 tile's.
source [file join [file dirname [info script]] txc_top_settings.tcl]

# ======================================================================
# Memory clock gates
# ======================================================================

# The grade is built from the RTL of release 1.1, whose memory clock pins
# each have a clock gate of their own (plan section 5.5). Each gate
# drives its pin itself, at the size of the 1.1 write gates, which kept
# the pin's edge within the clock slew limit where the synthesized ICGx2
# gave 103 ps at TT.
set cts_memory_gate_master ICGx8DC_ASAP7_75t_L

# Each memory's gates hang on one memory clock buffer of their own, as
# the memory alone did in release 1.0, so that their clock pins (6.8 fF
# each) load no tree net; the aim allows for the gate's delay too.
set cts_memory_gate_delay 30

# Tree buffers whose loads see more than the tree's slew aim at SS are
# upsized, in up to three passes; the first grade run left a BUFx4
# driving ten leaf buffers with 110 ps at their inputs at SS.
set cts_resize_passes 3

# ======================================================================
# Timing repair
# ======================================================================

# The flat timing of the whole block counts the taps' input delay from
# the mean over every register, tiles' included, which at FF comes about
# 13 ps earlier than the top's own mean, so the first grade run held the
# tap registers at +8.9 ps alone and -4.2 ps flat, and with the taps
# repaired a scan input's first flop at -1.2 ps flat. Every register
# input that a tap, scan or reset port launches keeps 30 ps of hold on
# the global route's wires, which read the taps' hold up to 8 ps better
# than extraction.
set port_hold_ports  {tap_valid tap_pkt tap_last tap_data* scan_in* rst_n}
set port_hold_margin 30
