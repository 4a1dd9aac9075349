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
