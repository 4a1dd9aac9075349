# ----------------------------------------------------------------------
# load.tcl: libraries, design, constraints and wire values of a stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(SETTINGS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# constraints
# Every warning of the constraint reader stops the stage, so that a name
# that matches nothing can't leave a path untimed.
set sdc_log $::env(LOG_DIR)/$::env(STAGE)_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
set sdc_channel [open $sdc_log]
set sdc_faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} [read $sdc_channel]]
close $sdc_channel
if {[llength $sdc_faults]} {
  error "constraints of $::env(SDC):\n[join $sdc_faults \n]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
