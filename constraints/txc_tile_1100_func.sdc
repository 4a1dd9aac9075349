# ----------------------------------------------------------------------
# txc_tile_1100_func.sdc: tile constraints of the 1,100 MHz grade,
# functional mode
# ----------------------------------------------------------------------

# Units are ps and fF, as the ASAP7 libraries give them.
#
# Port budgets (plan section 9.1). Every tile input is launched by a
# register of the top and every tile output is captured by one, so each
# boundary path is shared between the two levels. Of the 909 ps period,
# 30 ps go to setup uncertainty, which leaves 879 ps, split by the
# shares that the routed 1.0 tile and 1.1 top took of each path (run
# R13). On inputs the top takes 540 ps, as much as its slowest input
# path took, and the tile keeps 339 ps, against the 302 ps that the
# valid inputs took into the tile's root clock gate. On the flag outputs
# the top takes 650 ps, against the 643 ps that its wiring from eight
# tiles into the result word took, and the tile keeps 229 ps, against
# 198 ps. On the code and statistics outputs the top takes 600 ps, as in
# release 1.0, for the table macros, their read gates and the statistics
# engine, and the tile keeps 279 ps, against 239 ps. Both delays count
# from the mean clock arrival at the tile registers. The minimum delays
# are 0, so hold is checked against a launch that arrives with the
# clock.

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

# Functional mode holds scan_en low, which keeps every scan flop on its
# D input and the clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_max       540
set output_max      600
set flag_output_max 650

# column and segment from the feeder
set column_ports [get_ports {col_valid col_win col_pix[*] col_diff[*] seg_value[*]}]
set_input_delay {*}$outside -max $input_max $column_ports
set_input_delay {*}$outside -min 0          $column_ports

# code to the table and its read gate
set code_ports [get_ports {code_valid code_value[*]}]
set_output_delay {*}$outside -max $output_max $code_ports
set_output_delay {*}$outside -min 0           $code_ports

# flag to the result registers
set flag_ports [get_ports {flag_valid flag_value flag_seg[*]}]
set_output_delay {*}$outside -max $flag_output_max $flag_ports
set_output_delay {*}$outside -min 0                $flag_ports

# configuration from the packet decoder
set config_ports [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max $input_max $config_ports
set_input_delay {*}$outside -min 0          $config_ports

# statistics engine
set stat_in_ports [get_ports {stat_valid stat_write stat_addr[*] stat_wdata[*]}]
set_input_delay  {*}$outside -max $input_max  $stat_in_ports
set_input_delay  {*}$outside -min 0           $stat_in_ports
set_output_delay {*}$outside -max $output_max [get_ports {stat_rdata[*]}]
set_output_delay {*}$outside -min 0           [get_ports {stat_rdata[*]}]

# reset from the top reset register
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0          [get_ports rst_n]

# scan chains
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
