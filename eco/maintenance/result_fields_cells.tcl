# ----------------------------------------------------------------------
# result_fields_cells.tcl: result field mend on new cells
# ----------------------------------------------------------------------

# Gates of the change, each as: name, kind, base cell to sit beside, and
# its pins (see flow/maintenance_eco.tcl for the references). Each field
# flop of the result register takes its old next state and'ed with the
# reset input, from the leaf of the reset tree nearest to the flop.
set change_masters {
  and2  AND2x2_ASAP7_75t_L
}

set change_gates {
  result_packet_reset  and2  {u_results.res_pkt$*}
    {A {pin {u_results.res_pkt$*} D}    B {tree rst_n}   Y {takes {u_results.res_pkt$*} D}}
  result_last_reset    and2  {u_results.res_last$*}
    {A {pin {u_results.res_last$*} D}   B {tree rst_n}   Y {takes {u_results.res_last$*} D}}
}
