# ----------------------------------------------------------------------
# result_fields_spares.tcl: result field mend on spare cells
# ----------------------------------------------------------------------

# Gates of the change, each as: name, spare kind, base cell to sit near,
# and its pins (see flow/maintenance_eco.tcl for the references). Each
# field flop of the result register takes its old next state and'ed with
# the reset input, from the leaf of the reset tree nearest to the flop,
# as a spare NAND2 and a spare inverter.
set change_gates {
  result_packet_nand   nand2  {u_results.res_pkt$*}
    {A {pin {u_results.res_pkt$*} D}    B {tree rst_n}   Y {net result_packet_reset_n}}
  result_packet_reset  inv    {u_results.res_pkt$*}
    {A {net result_packet_reset_n}      Y {takes {u_results.res_pkt$*} D}}
  result_last_nand     nand2  {u_results.res_last$*}
    {A {pin {u_results.res_last$*} D}   B {tree rst_n}   Y {net result_last_reset_n}}
  result_last_reset    inv    {u_results.res_last$*}
    {A {net result_last_reset_n}        Y {takes {u_results.res_last$*} D}}
}
