# ----------------------------------------------------------------------
# txc_top_1100_func.sdc: top constraints of the 1,100 MHz grade,
# functional mode
# ----------------------------------------------------------------------

# Units are ps and fF, as the ASAP7 libraries give them.
#
# These are the constraints of release 1.0 with the clock at 909 ps
# (plan section 9). The port budgets stay in absolute time: 400 ps of
# the period for the alignment block's taps and 450 ps for the defect
# merger's results, as the interface specification gives them.

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The row buffers and segment tables have one typical view only, so
# their delays and checks take 10% either way in place of the corner.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Functional mode holds scan_en low, which keeps every scan flop on its
# D input and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2  [get_ports {tap_valid tap_pkt tap_last tap_data[*]}]
set_load 10 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# taps from the alignment block, which is adjacent
set tap_ports [get_ports {tap_valid tap_pkt tap_last tap_data[*]}]
set_input_delay {*}$outside -max 400 $tap_ports
set_input_delay {*}$outside -min 0   $tap_ports

# results to the defect merger across a channel
set result_ports [get_ports {res_valid res_pkt res_last res_data[*]}]
set_output_delay {*}$outside -max 450 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# scan chains
set_input_delay  {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
