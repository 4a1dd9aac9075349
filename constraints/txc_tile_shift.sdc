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

# ======================================================================
# Scan
# ======================================================================

set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  error "shift mode: no scan flop (SDF*) in the design"
}

# Shift mode holds each scan flop's SE pin at 1 and leaves scan_en free,
# to be timed as an input. Held at 1, scan_en would turn the clock gate's
# clock arc into the kit's conditional arc, which passes no rising edge,
# and leave every register behind the gate untimed.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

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
                            stat_valid stat_write stat_addr[*] stat_wdata[*] scan_in[*] scan_en}]
set output_ports [all_outputs]

set_input_delay  {*}$outside -max 5000 $input_ports
set_input_delay  {*}$outside -min 0    $input_ports
set_output_delay {*}$outside -max 5000 $output_ports
set_output_delay {*}$outside -min 0    $output_ports
