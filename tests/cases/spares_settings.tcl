# ----------------------------------------------------------------------
# spares_settings.tcl: spare mix and distance of the spare cases
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] spares_settings_common.tcl]

# kind, master and count in each cluster
set spare_mix {
    inv    INVx2_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
    nand2  NAND2x1_ASAP7_75t_L  1
    nor2   NOR2x1_ASAP7_75t_L   1
    aoi21  AOI21x1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    ao22   AO22x1_ASAP7_75t_L   1
    xor2   XOR2x1_ASAP7_75t_L   1
    flop   SDFHx1_ASAP7_75t_L   1
}

# um, from every cell to the nearest spare of each kind
set spare_distance 16.0
