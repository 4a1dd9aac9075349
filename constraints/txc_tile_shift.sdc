# ----------------------------------------------------------------------
# txc_tile_shift.sdc: tile constraints in scan shift mode
# ----------------------------------------------------------------------

# Units are ps and fF. Shift runs at 100 MHz, and each side of a tile
# port takes half of the period.

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Shift mode holds scan_en high, which puts every scan flop on its scan
# input and holds the clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

set input_ports [get_ports {rst_n col_valid col_win col_pix[*] col_diff[*] seg_value[*]
                            cfg_valid cfg_addr[*] cfg_data[*]
                            stat_valid stat_write stat_addr[*] stat_wdata[*] scan_in[*]}]
set output_ports [all_outputs]

set_input_delay  {*}$outside -max 5000 $input_ports
set_input_delay  {*}$outside -min 0    $input_ports
set_output_delay {*}$outside -max 5000 $output_ports
set_output_delay {*}$outside -min 0    $output_ports
