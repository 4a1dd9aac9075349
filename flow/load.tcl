# ----------------------------------------------------------------------
# load.tcl: libraries, design, constraints and wire values of a stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(SETTINGS)

# tool options beyond OpenROAD's, where the layout tool has any
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[info procs tool_options] eq ""} {
  proc tool_options {command} {
    return {}
  }
}
if {[info procs check_route] eq ""} {
  proc check_route {log} {
    error "no check of the global route's shortage for this layout tool"
  }
}

# libraries
# Stages that repair hold load the fast corner beside the slow one.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners SS FF
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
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
# that matches nothing can't leave a path untimed. Stages behind the
# clock tree read the constraints again once wires are estimated, since
# the port budgets then count from the registers' mean clock arrival.
proc read_constraints {} {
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
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
