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
# each have a clock gate of their own (plan section 5.5). The tree
# builder hangs each such gate where it would hang the memory's own
# clock buffer, and the gate drives the pin itself, at the size of the
# 1.1 write gates, which kept the pin's edge within the clock slew
# limit; the synthesized ICGx2 gave 103 ps at TT.
set cts_memory_gate_master ICGx8DC_ASAP7_75t_L
