# ----------------------------------------------------------------------
# spares_settings_common.tcl: tie master of the spare cases
# ----------------------------------------------------------------------

set spare_tie_master TIELOx1_ASAP7_75t_L
