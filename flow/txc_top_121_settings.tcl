# ----------------------------------------------------------------------
# txc_top_121_settings.tcl: the top of release 1.2.1
# ----------------------------------------------------------------------

# Release 1.2.1 is the grade's top built anew from the release 1.1.1
# sources with the power changes (plan section 11.5), and takes every
# setting of the grade's top.
source [file join [file dirname [info script]] txc_top_1100_settings.tcl]

# ======================================================================
# Memory clocks
# ======================================================================

# With these sources the first tree left no net of the register tree
# within 40 um of table 3's clock pins, and the clock tree stage stopped
# there (run R21). A reach of 60 um lets the memory clock buffer take the
# net nearest to the aim, at up to 20 um more wire.
set cts_memory_reach 60
