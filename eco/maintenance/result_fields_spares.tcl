# ----------------------------------------------------------------------
# result_fields_spares.tcl: result field mend on spare cells
# ----------------------------------------------------------------------

# Gates of the change, each as: name, spare kind, base cell to sit near,
# and its pins (see flow/maintenance_eco.tcl for the references). Each
# field flop of the result register takes its old next state and'ed with
# the next state of res_valid, as a spare NAND2 and a spare inverter.
# That next state holds the reset term and is high whenever either
# field's next state must stand, so the product equals the reset term
# and'ed in. It is taken ahead of the hold cells at res_valid, whose
# last cell is too weak for more load. The reset tree's leaf beside these
# flops also drives the reset path into the decoder, which has no room for
# two more loads.
set change_gates {
  result_packet_nand   nand2  {u_results.res_pkt$*}
    {A {pin {u_results.res_pkt$*} D}    B {ahead {u_results.res_valid$*} D}   Y {net result_packet_reset_n}}
  result_packet_reset  inv    {u_results.res_pkt$*}
    {A {net result_packet_reset_n}      Y {takes {u_results.res_pkt$*} D}}
  result_last_nand     nand2  {u_results.res_last$*}
    {A {pin {u_results.res_last$*} D}   B {ahead {u_results.res_valid$*} D}   Y {net result_last_reset_n}}
  result_last_reset    inv    {u_results.res_last$*}
    {A {net result_last_reset_n}        Y {takes {u_results.res_last$*} D}}
}
