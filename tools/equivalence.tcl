# ----------------------------------------------------------------------
# equivalence.tcl: eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------

# Settings come from the environment: EQ_TOP, EQ_RTL, EQ_LIBS, EQ_NETLIST,
# EQ_STAGES, EQ_DIR, EQ_CLOCK, EQ_SCAN_ENABLE, EQ_SCAN_OUTPUTS, EQ_IGNORED,
# EQ_WALL and THREADS.
foreach name {EQ_TOP EQ_RTL EQ_LIBS EQ_NETLIST EQ_STAGES EQ_DIR EQ_CLOCK
              EQ_SCAN_ENABLE EQ_SCAN_OUTPUTS EQ_IGNORED EQ_WALL THREADS} {
  set [string tolower $name] $::env($name)
}

# eqcheck refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
set work [file normalize [file dirname [file normalize $eq_dir/job]]]
set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/inputs

# ======================================================================
# Reference
# ======================================================================

set reference_command [list gatesyn ref --threads $threads --top $eq_top \
  -o $work/inputs/reference.v --findings $work/inputs/findings.txt]
foreach lib $eq_libs {
  lappend reference_command --lib $lib
}
foreach port $eq_scan_outputs {
  lappend reference_command --remove-port $port
}
exec {*}$reference_command {*}$eq_rtl >@ stdout 2>@ stderr

# ======================================================================
# Netlist without the scan outputs
# ======================================================================

set channel [open $eq_netlist]
set text [read $channel]
close $channel
foreach port $eq_scan_outputs {
  if {![regexp "module $eq_top \\(\[^;\]*\\);" $text header]} {
    error "no module $eq_top in $eq_netlist"
  }
  set ports [lmap item [split [string range $header [string first ( $header]+1 end-2] ,] {
    set item [string trim $item]
    if {$item eq $port} continue
    set item
  }]
  set text [string map [list $header "module $eq_top ([join $ports {, }]);"] $text]
  set declaration "^(\\s*)output(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub -line $declaration $text "\\1wire\\2 $port;" text]} {
    error "$eq_netlist has no output $port"
  }
}
set channel [open $work/inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

file copy $eq_stages $work/inputs/stages

# ======================================================================
# Job
# ======================================================================

set quoted_libs [join [lmap lib $eq_libs { format '%s' $lib }] ", "]
set constants [join [lmap port $eq_scan_enable { format "%s: 0" $port }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$eq_top'"
puts $job "verilog_design2_top: '$eq_top'"
puts $job "liberty_files: \[$quoted_libs\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['$eq_clock'\]"
puts $job "constants: {$constants}"
puts $job "ignored_cells: \[[join $eq_ignored {, }]\]"
puts $job "hints: \['inputs/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $eq_wall"
close $job

# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd $work
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
puts "equivalence: $eq_netlist equals the RTL of $eq_top"
