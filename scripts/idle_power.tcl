# ----------------------------------------------------------------------
# idle_power.tcl: standard-cell power of one activity file
# ----------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# A partition's parasitics are given as PATH=FILE, the level's own as FILE.
foreach spef $::env(SPEF_FILES) {
  if {[regexp {^([^=]+)=(.+)$} $spef -> path file]} {
    read_spef -path $path $file
  } else {
    read_spef $spef
  }
}

read_vcd -scope $::env(SCOPE) $::env(VCD)

# ======================================================================
# Annotation
# ======================================================================

with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+([0-9]+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)\s*$} $annotation -> unannotated]} {
  error "unparsed activity annotation:\n$annotation"
}

# ======================================================================
# Power
# ======================================================================

# Groups of the design report, each with internal, switching, leakage
# and total power in watts.
set number {([-+0-9.eE]+)}
with_output_to_variable report { report_power -digits 6 }
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> \
        internal switching leakage total]} {
    error "no $group line in the power report:\n$report"
  }
  set group_power($group) $total
}

# Macros are taken out by cell, so that a memory counts as a macro even
# where its Liberty view does not say so.
set macros [get_cells -hierarchical -filter "ref_name =~ $::env(MACRO_PATTERN)"]
set macro_power 0.0
if {[llength $macros]} {
  with_output_to_variable macro_report { report_power -instances $macros -digits 6 }
  set rows 0
  foreach line [split $macro_report \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+\\S+\\s*$" $line -> \
          internal switching leakage total]} {
      set macro_power [expr {$macro_power + $total}]
      incr rows
    }
  }
  if {$rows != [llength $macros]} {
    error "$rows power rows for [llength $macros] macros:\n$macro_report"
  }
}

set standard [expr {$group_power(Total) - $macro_power - $group_power(Pad)}]
set groups [expr {$group_power(Sequential) + $group_power(Combinational) + $group_power(Clock)
                  + $group_power(Macro) - $macro_power}]
if {abs($standard - $groups) > 0.01 * abs($standard)} {
  error "standard-cell power $standard W, but the groups give $groups W"
}

puts [format "POWER standard %.6e total %.6e macro %.6e macros %d annotated %d unannotated %d" \
        $standard $group_power(Total) $macro_power [llength $macros] $annotated $unannotated]
