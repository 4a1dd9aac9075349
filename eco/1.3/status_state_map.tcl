# ----------------------------------------------------------------------
# status_state_map.tcl: status state field on spare cells
# ----------------------------------------------------------------------

# Gates of the change, each as: name, spare kind, base cell to sit near,
# and its pins. A pin takes the net on a base pin (pin), that net ahead
# of the buffers and hold cells in front of the pin (source), the net on
# a pin of an earlier gate's spare (gate), a net that the base keeps by
# name (base), a net of the change (net), or drives a base input in place
# of its old net (takes). The request enters ahead of the hold cells of
# status_fresh, whose last cell is too weak for more loads.
#
# Each state bit is a spare flop, which stays in its scan chain, behind
# an AO22 that loads the state in the cycle in which status_fresh loads
# the request and else holds. The status word's bit 30 + k was a constant
# 0 in the status arm of the result word, so its new input is the old
# one or'ed with status_sent and the held bit.
set change_gates {
  status_fresh_n   inv    {u_decoder.status_fresh*}
    {A {source {u_decoder.status_fresh*} D}   Y {net status_fresh_n}}

  status_load_0    inv    {u_decoder.state[0]*}
    {A {pin {u_decoder.state[0]*} QN}   Y {net status_state_load_0}}
  status_state_0   flop   {u_decoder.status_fresh*}
    {D {net status_state_next_0}}
  status_hold_0    inv    {u_decoder.status_fresh*}
    {A {gate status_state_0 QN}   Y {net status_state_hold_0}}
  status_select_0  ao22   {u_decoder.status_fresh*}
    {A1 {source {u_decoder.status_fresh*} D}   A2 {net status_state_load_0}
     B1 {net status_fresh_n}   B2 {net status_state_hold_0}   Y {net status_state_next_0}}
  status_merge_0   aoi21  {u_results.result_word[30]*}
    {A1 {base status_sent}   A2 {net status_state_hold_0}
     B  {pin {u_results.result_word[30]*} D}   Y {net status_word_n_0}}
  status_word_0    inv    {u_results.result_word[30]*}
    {A {net status_word_n_0}   Y {takes {u_results.result_word[30]*} D}}

  status_load_1    inv    {u_decoder.state[1]*}
    {A {pin {u_decoder.state[1]*} QN}   Y {net status_state_load_1}}
  status_state_1   flop   {u_decoder.status_fresh*}
    {D {net status_state_next_1}}
  status_hold_1    inv    {u_decoder.status_fresh*}
    {A {gate status_state_1 QN}   Y {net status_state_hold_1}}
  status_select_1  ao22   {u_decoder.status_fresh*}
    {A1 {source {u_decoder.status_fresh*} D}   A2 {net status_state_load_1}
     B1 {net status_fresh_n}   B2 {net status_state_hold_1}   Y {net status_state_next_1}}
  status_merge_1   aoi21  {u_results.result_word[31]*}
    {A1 {base status_sent}   A2 {net status_state_hold_1}
     B  {pin {u_results.result_word[31]*} D}   Y {net status_word_n_1}}
  status_word_1    inv    {u_results.result_word[31]*}
    {A {net status_word_n_1}   Y {takes {u_results.result_word[31]*} D}}
}
