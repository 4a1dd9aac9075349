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

# ======================================================================
# Activity
# ======================================================================

# The SAIF reader takes pin names only, and the simulator writes the
# activity of nets. Each net's toggle count and time at 1 is therefore
# set on every pin of the net here.
proc annotate_nets {file scope} {
  array set seconds {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  set scope_path [split $scope /]
  set path {}
  set blocks {}
  set tick ""
  set duration ""
  set nets 0
  set missed {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(([^ ()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> \
          name low high unknown toggles]} {
      if {[lindex $blocks end] ne "net" || [lrange $path 0 [llength $scope_path]-1] ne $scope_path} continue
      if {$tick eq "" || $duration eq ""} {
        error "$file gives no time scale or duration before its nets"
      }
      # A bus bit comes escaped, a name that was escaped in the netlist
      # keeps its backslashes.
      set relative [lrange $path [llength $scope_path] end]
      set full_name [join [concat $relative [list $name]] /]
      set net [sta::find_net [regsub -all {\\(.)} $full_name {\1}]]
      if {$net eq "NULL"} {
        set net [sta::find_net $full_name]
      }
      if {$net eq "NULL"} {
        lappend missed $full_name
        continue
      }
      set density [expr {$toggles / ($duration * $tick)}]
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      foreach pin [sta::net_pins $net] {
        if {![sta::Pin_is_hierarchical $pin]} {
          sta::set_power_pin_activity $pin $density $duty
        }
      }
      incr nets
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
      lappend blocks instance
    } elseif {$line eq "(NET"} {
      lappend blocks net
    } elseif {$line eq ")"} {
      if {[lindex $blocks end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {[regexp {^\(TIMESCALE ([0-9]+) ?([a-z]+)\)$} $line -> number unit] && [info exists seconds($unit)]} {
      set tick [expr {$number * $seconds($unit)}]
    } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    } elseif {$line ne ""} {
      close $channel
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  if {[llength $missed]} {
    error "[llength $missed] nets of $file not in the netlist, among them [lrange $missed 0 4]"
  }
  return $nets
}

# A value dump may have been cut to a window, an activity file is whole.
if {[file extension $::env(ACTIVITY)] eq ".saif"} {
  puts "activity of [annotate_nets $::env(ACTIVITY) $::env(SCOPE)] nets"
} else {
  read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
}

proc read_report {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ======================================================================
# Annotation
# ======================================================================

report_activity_annotation > $::env(REPORT)_annotation.rpt
set annotation [read_report $::env(REPORT)_annotation.rpt]
if {![regexp -line {^(?:vcd|user|input)\s+([0-9]+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)\s*$} $annotation -> unannotated]} {
  error "unparsed activity annotation:\n$annotation"
}
if {$unannotated > $annotated} {
  error "$unannotated pins without activity, $annotated with it"
}

# ======================================================================
# Power
# ======================================================================

# Groups of the design report, each with internal, switching, leakage
# and total power in watts.
set number {([-+0-9.eE]+)}
report_power -digits 6 > $::env(REPORT)_power.rpt
set report [read_report $::env(REPORT)_power.rpt]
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
  report_power -instances $macros -digits 6 > $::env(REPORT)_macros.rpt
  set macro_report [read_report $::env(REPORT)_macros.rpt]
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

# Nothing but the memories may count as a macro. A partition read as an
# abstract would count there, and its cells would be missing.
if {$group_power(Macro) > 1.01 * $macro_power + 1e-12} {
  error "macro group $group_power(Macro) W, memories $macro_power W"
}
set standard [expr {$group_power(Total) - $macro_power - $group_power(Pad)}]

puts [format "POWER standard %.6e total %.6e macro %.6e macros %d annotated %d unannotated %d" \
        $standard $group_power(Total) $macro_power [llength $macros] $annotated $unannotated]

# ======================================================================
# Power by level
# ======================================================================

# Each hardened partition is a hierarchical instance of the top, and
# every memory sits in the top's own logic. A memory found inside a
# partition stops the run, since its power would be counted twice.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions $cell
  }
}
foreach macro $macros {
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" [get_full_name $macro]] == 0} {
      error "memory [get_full_name $macro] inside partition [get_full_name $partition]"
    }
  }
}

set partition_rows {}
set partition_power 0.0
if {[llength $partitions]} {
  report_power -instances $partitions -digits 6 > $::env(REPORT)_partitions.rpt
  foreach line [split [read_report $::env(REPORT)_partitions.rpt] \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*$" $line -> \
          internal switching leakage total name]} {
      lappend partition_rows $name $total
      set partition_power [expr {$partition_power + $total}]
    }
  }
  if {[llength $partition_rows] != 2 * [llength $partitions]} {
    error "[expr {[llength $partition_rows] / 2}] power rows for [llength $partitions] partitions"
  }
}

set channel [open $::env(REPORT)_levels.rpt w]
puts $channel "Power of the [file tail $::env(REPORT)] run by level, in mW at the $::env(CORNER) corner"
puts $channel "Memory figures rest on typical-only Liberty views and are estimates."
puts $channel ""
set row_format "%-16s %-10s %16s %16s"
puts $channel [format $row_format Instance Level "Standard cells" "Memories (est.)"]
set level_power {}
foreach {name power} [lsort -dictionary -stride 2 $partition_rows] {
  set level [get_property [get_cells $name] ref_name]
  set sum [expr {[dict exists $level_power $level] ? [dict get $level_power $level] : 0.0}]
  dict set level_power $level [expr {$sum + $power}]
  puts $channel [format $row_format $name $level [format %.4f [expr {$power * 1e3}]] [format %.4f 0]]
}
dict for {level power} $level_power {
  puts $channel [format $row_format "every copy" $level [format %.4f [expr {$power * 1e3}]] [format %.4f 0]]
}
puts $channel [format $row_format "own cells" $::env(DESIGN) \
                 [format %.4f [expr {($standard - $partition_power) * 1e3}]] [format %.4f [expr {$macro_power * 1e3}]]]
puts $channel [format $row_format "whole block" $::env(DESIGN) \
                 [format %.4f [expr {$standard * 1e3}]] [format %.4f [expr {$macro_power * 1e3}]]]
close $channel
