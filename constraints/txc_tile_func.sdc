# ----------------------------------------------------------------------
# txc_tile_func.sdc: tile constraints in functional mode
# ----------------------------------------------------------------------

# Units are ps and fF, as the ASAP7 libraries give them.
#
# Port budgets. Every tile input is launched by a register of the top
# and every tile output is captured by one, so each boundary path is
# shared between the two levels. Of the 1000 ps period, 30 ps go to
# setup uncertainty. The top takes 600 ps of the rest: clock-to-output
# of its register and up to about 200 um of buffered band wiring from
# the packet decoder and statistics engine, or the setup of the capture
# register or table macro after that wiring. The tile keeps 370 ps,
# which covers the port buffer, the wire between the north pins and the
# input or output register beside them, and clock-to-output or setup.
# Both delays count from the mean clock arrival at the tile registers.
# The minimum delays are 0, so hold is checked against a launch that
# arrives with the clock.

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 1000 [get_ports clk]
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

set input_max  600
set output_max 600

# column and segment from the feeder
set column_ports [get_ports {col_valid col_win col_pix[*] col_diff[*] seg_value[*]}]
set_input_delay {*}$outside -max $input_max $column_ports
set_input_delay {*}$outside -min 0          $column_ports

# code and flag to the table and result registers
set result_ports [get_ports {code_valid code_value[*] flag_valid flag_value flag_seg[*]}]
set_output_delay {*}$outside -max $output_max $result_ports
set_output_delay {*}$outside -min 0           $result_ports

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
