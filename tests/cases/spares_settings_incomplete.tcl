# ----------------------------------------------------------------------
# spares_settings_incomplete.tcl: spare settings without a distance
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] spares_settings_common.tcl]

set spare_mix {
    inv    INVx2_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
}
