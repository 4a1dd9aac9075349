# ----------------------------------------------------------------------
# txc_top_131_settings.tcl: the base top of release 1.3.1
# ----------------------------------------------------------------------

# The base of release 1.3.1 is release 1.3's spare top built anew from the
# release 1.2.1 sources (plan section 11.5), and takes every setting of
# release 1.3's base.
source [file join [file dirname [info script]] txc_top_1100_spares_settings.tcl]

# ======================================================================
# Memory clocks
# ======================================================================

# The 1.2.1 top built from these sources found no net of the register
# tree within 40 um of table 3's clock pins (run R21), so the reach is
# that of release 1.2.1.
set cts_memory_reach 60

# ======================================================================
# Change in metal
# ======================================================================

# Spare flops of this base hang on tree nets from 410 ps early to 48 ps
# late against status_fresh's clock at SS. A state flop may come up to
# 25 ps early, since status_fresh has 86 ps of setup slack and its select
# costs about 60 ps, and up to 10 ps late, to keep hold from the shared
# request. Each select then sits beside its flop, so that the request and
# not the weak spare AO22 drives the long wire (run R22).
set eco_flop_clock_window {25 10}
set eco_gate_near_flop    1
