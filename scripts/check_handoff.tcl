# ----------------------------------------------------------------------
# check_handoff.tcl: pins agree across the hand-off views
# ----------------------------------------------------------------------

# With REFERENCE, each level's abstract must also match the abstract of
# the same level in that folder (REFERENCE/LEVEL.lef) in its size, its
# signal pins, their directions and shapes, and its supply pins: a
# drop-in for the release that the reference holds.
if {$argc < 1 || $argc > 2} {
  puts stderr "usage: tclsh check_handoff.tcl HANDOFF_FOLDER ?REFERENCE_FOLDER?"
  exit 2
}
set bundle [lindex $argv 0]
set reference [lindex $argv 1]

# ======================================================================
# Targets
# ======================================================================

set levels  {txc_tile txc_top}
set corners {SS TT FF}
set modes   {func shift}

# Edge of each signal pin, first match first. Supply pins are straps
# over the block and have no edge.
set sides {
  txc_tile {
    north *
  }
  txc_top {
    south {clk rst_n tap_* scan_en scan_in*}
    north {res_* scan_out*}
  }
}

# The widest configuration register has 28 bits, so the tile never reads
# the top four data bits and its timing views have no arc on them.
set unread_inputs {
  txc_tile {cfg_data[28] cfg_data[29] cfg_data[30] cfg_data[31]}
  txc_top  {}
}

set power_files {
  workload_power.rpt workload_macros.rpt workload_levels.rpt
  idle_power.rpt idle_macros.rpt idle_levels.rpt ESTIMATES.txt
}

set faults 0
proc fault {text} {
  puts "check_handoff: FAIL $text"
  incr ::faults
}
proc note {text} {
  puts "check_handoff: $text"
}
proc unparsed {file number line} {
  error "[file tail $file] line $number, unparsed: [string range [string trim $line] 0 79]"
}
proc direction_of {word} {
  dict get {I input O output B inout INPUT input OUTPUT output INOUT inout} $word
}

# ======================================================================
# LEF abstract
# ======================================================================

# Returns signal pins with their direction and shapes, supply pins with
# their use, the block size and the obstructed layers.
proc read_lef {file level} {
  set result [dict create pins {} shapes {} supplies {} size {} obstructions {}]
  set state library
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    set key [lindex $words 0]
    switch -- $state,$key {
      library,VERSION - library,BUSBITCHARS - library,DIVIDERCHAR {}
      library,UNITS   { set state units }
      units,DATABASE  {}
      units,END       { set state library }
      library,MACRO {
        if {[lindex $words 1] ne $level} {
          error "[file tail $file] line $number: macro [lindex $words 1], expected $level"
        }
        set state macro
      }
      library,END {}
      macro,FOREIGN - macro,CLASS - macro,ORIGIN - macro,SYMMETRY - macro,SITE {}
      macro,SIZE { dict set result size [list [lindex $words 1] [lindex $words 3]] }
      macro,PIN  {
        set pin [lindex $words 1]
        set direction ""
        set use SIGNAL
        set rects {}
        set state pin
      }
      pin,DIRECTION { set direction [direction_of [lindex $words 1]] }
      pin,USE       { set use [lindex $words 1] }
      pin,SHAPE     {}
      pin,PORT      { set state port }
      port,LAYER    {}
      port,RECT     { lappend rects [lrange $words 1 4] }
      port,END      { set state pin }
      pin,END {
        if {$use in {POWER GROUND}} {
          dict set result supplies $pin $use
        } else {
          dict set result pins $pin $direction
          dict set result shapes $pin $rects
        }
        set state macro
      }
      macro,OBS     { set state obstruction }
      obstruction,LAYER { dict lappend result obstructions [lindex $words 1] }
      obstruction,RECT  {}
      obstruction,END   { set state macro }
      macro,END     { set state library }
      default       { close $channel; unparsed $file $number $line }
    }
  }
  close $channel
  return $result
}

# ======================================================================
# Liberty view
# ======================================================================

# Returns the library and cell names, pins with their direction, timing
# types by pin, clock pins, supply pins and faults of bus declarations.
proc read_liberty {file} {
  set result [dict create library "" cell "" pins {} arcs {} clocks {} supplies {} faults {}]
  set arcs {}
  set stack {}
  set continued 0
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$continued} {
      if {[regexp {\);$} $line]} {
        set continued 0
      } elseif {![regexp {\\$} $line]} {
        close $channel
        unparsed $file $number $line
      }
      continue
    }
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch -- $group {
        library { dict set result library $name }
        cell    { dict set result cell $name }
        pin     {
          set pin $name
          set bus_direction [expr {[lindex $stack end-1 0] eq "bus" ? $bus_direction : ""}]
          if {$bus_direction ne ""} {
            dict set result pins $pin $bus_direction
            dict lappend bus_bits [lindex $stack end-1 1] $pin
          }
        }
        bus     { set bus_direction "" }
      }
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        close $channel
        unparsed $file $number $line
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
      lassign [lindex $stack end] group name
      switch -- $group,$attribute {
        type,bit_from      { dict set types $name from $value }
        type,bit_to        { dict set types $name to $value }
        bus,bus_type       { dict set bus_types $name $value }
        bus,direction      { set bus_direction $value }
        pin,direction      { dict set result pins $name $value }
        pin,clock          { if {$value eq "true"} { dict lappend result clocks $name } }
        timing,timing_type { dict lappend arcs $pin $value }
        pg_pin,pg_type     { dict set result supplies $name $value }
      }
    } elseif {[regexp {^\w+\s*\(.*\);$} $line]} {
      # complex attribute on one line
    } elseif {[regexp {^\w+\s*\(.*\\$} $line]} {
      set continued 1
    } else {
      close $channel
      unparsed $file $number $line
    }
  }
  close $channel
  if {[llength $stack]} {
    error "[file tail $file]: [llength $stack] groups left open"
  }
  dict set result arcs $arcs

  # Each bus lists exactly the bits of its type's range.
  foreach {bus type} [expr {[info exists bus_types] ? $bus_types : {}}] {
    if {![info exists types] || ![dict exists $types $type from] || ![dict exists $types $type to]} {
      dict lappend result faults "bus $bus has no range in type $type"
      continue
    }
    set from [dict get $types $type from]
    set to   [dict get $types $type to]
    set expected {}
    for {set index [expr {min($from, $to)}]} {$index <= max($from, $to)} {incr index} {
      lappend expected "$bus\[$index\]"
    }
    set listed [expr {[info exists bus_bits] && [dict exists $bus_bits $bus] ? [dict get $bus_bits $bus] : {}}]
    if {[lsort $listed] ne [lsort $expected]} {
      dict lappend result faults "bus $bus lists [llength $listed] bits for its range \[$from:$to\]"
    }
  }
  return $result
}

# ======================================================================
# Netlist and parasitics
# ======================================================================

# Ports of one module, each bus expanded to its bits.
proc read_netlist {file level} {
  set pins {}
  set header {}
  set declared {}
  set state search
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$state eq "search"} {
      if {[regexp "^module\\s+$level\\M\\s*(.*)$" $text -> rest]} {
        set state header
        set text $rest
      } else {
        continue
      }
    }
    if {$state eq "header"} {
      if {[regexp {^(.*)\);$} $text -> text]} {
        set state ports
      }
      lappend header {*}[regexp -all -inline {[^\s,()]+} $text]
      continue
    }
    if {$text eq "" || [string match "//*" $text] || [regexp {^/\*.*\*/$} $text]} continue
    if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);$} $text -> \
            direction high low names]} {
      close $channel
      unparsed $file $number $line
    }
    foreach name [split [string map {" " ""} $names] ,] {
      lappend declared $name
      if {$high eq ""} {
        dict set pins $name $direction
      } else {
        for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
          dict set pins "$name\[$index\]" $direction
        }
      }
    }
    if {[llength $declared] >= [llength $header]} break
  }
  close $channel
  if {$state eq "search"} {
    error "[file tail $file]: no module $level"
  }
  if {[lsort $declared] ne [lsort $header]} {
    error "[file tail $file]: module $level declares other ports than its header lists"
  }
  return $pins
}

# Ports of the *PORTS section, with names given by the name map.
proc read_spef {file level} {
  set pins {}
  set names {}
  set state header
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    if {$key eq "*DESIGN" && [string trim [lindex $words 1] \"] ne $level} {
      close $channel
      error "[file tail $file]: design [lindex $words 1], expected $level"
    }
    if {$key eq "*NAME_MAP" || $key eq "*PORTS"} {
      set state $key
      continue
    }
    if {[string index $key 0] eq "*" && ![regexp {^\*[0-9]+$} $key]} {
      if {$state eq "*PORTS"} break
      set state header
      continue
    }
    switch -- $state {
      *NAME_MAP { dict set names $key [lindex $words 1] }
      *PORTS {
        if {[llength $words] < 2 || [lindex $words 1] ni {I O B}} {
          close $channel
          unparsed $file $number $line
        }
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        dict set pins [string map {\\ ""} $name] [direction_of [lindex $words 1]]
      }
      default {}
    }
  }
  close $channel
  if {![dict size $pins]} {
    error "[file tail $file]: no *PORTS section"
  }
  return $pins
}

# A GDS stream starts with its HEADER record and holds a STRNAME record
# for the level's own structure.
proc gds_has_structure {file level} {
  set channel [open $file rb]
  set data [read $channel]
  close $channel
  set name $level
  if {[string length $name] % 2} {
    append name \0
  }
  set record [binary format Sa2a* [expr {4 + [string length $name]}] \x06\x06 $name]
  expr {[string range $data 0 3] eq "\x00\x06\x00\x02" && [string first $record $data] >= 0}
}

# ======================================================================
# Constraints
# ======================================================================

# The SDC runs in a safe interpreter whose commands only record the
# ports that each one names. Queries of cells and pins name no port and
# are recorded apart. A command without a stub below, or a source of any
# file but the sign-off's helper, stops the run.
proc sdc_collection {kind args} {
  foreach argument $args {
    if {[string index $argument 0] eq "-"} {
      error "option $argument of get_$kind"
    }
  }
  set handle "$kind:[llength $::sdc_collections]"
  lappend ::sdc_collections $handle [concat {*}$args]
  return $handle
}
proc sdc_objects {kind args} {
  set handle "$kind:[llength $::sdc_collections]"
  lappend ::sdc_collections $handle $args
  return $handle
}
proc sdc_command {command args} {
  lappend ::sdc_commands [list $command [lindex $args end]]
  return ""
}
proc sdc_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "source of $file"
  }
}
proc sdc_value {value args} {
  return $value
}

proc read_sdc {file} {
  set ::sdc_collections {}
  set ::sdc_commands {}
  set child [interp create -safe]
  foreach kind {ports clocks lib_cells} {
    interp alias $child get_$kind {} sdc_collection $kind
  }
  foreach kind {cells pins} {
    interp alias $child get_$kind {} sdc_objects $kind
  }
  interp alias $child all_inputs  {} sdc_value inputs:all
  interp alias $child all_outputs {} sdc_value outputs:all
  interp alias $child at_mean_arrival {} sdc_value ""
  interp alias $child source {} sdc_source
  interp alias $child end_of_constraints {} set ::sdc_ended 1
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay} {
    interp alias $child $command {} sdc_command $command
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  # A return in the file would end it early and unseen.
  set ::sdc_ended 0
  if {[catch {$child eval "$text\nend_of_constraints"} message]} {
    interp delete $child
    error "[file tail $file], unparsed: $message"
  }
  interp delete $child
  if {!$::sdc_ended} {
    error "[file tail $file] ends before its last line"
  }
  return [list $::sdc_collections $::sdc_commands]
}

# SDC and target patterns take brackets literally.
proc glob_of {pattern} {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc matching {pattern pins} {
  set glob [glob_of $pattern]
  set bits {}
  dict for {name direction} $pins {
    regexp {^([^\[]+)} $name -> base
    if {[string match $glob $name] || [string match $glob $base]} {
      lappend bits $name
    }
  }
  return $bits
}

# ======================================================================
# Agreement of the views
# ======================================================================

# Port name to direction and range, as "output[39:0]" or "input".
proc signatures {pins} {
  set result {}
  set buses {}
  dict for {name direction} $pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set result $name $direction
    }
  }
  dict for {base bits} $buses {
    set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
    set directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    set text "[expr {[llength $directions] == 1 ? $directions : {mixed}}]\[$high:$low\]"
    if {[llength $indices] != $high - $low + 1} {
      append text " with gaps"
    }
    dict set result $base $text
  }
  return $result
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match [glob_of $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# Edges of the block that every shape of a pin touches.
proc pin_edges {rects width height} {
  set edges {north south east west}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set touched {}
    if {abs($y2 - $height) < 1e-4} { lappend touched north }
    if {abs($y1) < 1e-4}           { lappend touched south }
    if {abs($x2 - $width) < 1e-4}  { lappend touched east }
    if {abs($x1) < 1e-4}           { lappend touched west }
    set edges [lmap edge $edges {expr {$edge in $touched ? $edge : [continue]}}]
  }
  return $edges
}

proc check_level {bundle level} {
  global corners modes sides unread_inputs
  set folder $bundle/$level

  # files
  set files [list $level.gds $level.lef $level.v ${level}_synth.v $level.spef]
  foreach corner $corners {
    lappend files ${level}_$corner.lib
  }
  foreach mode $modes {
    lappend files ${level}_$mode.sdc
  }
  foreach file $files {
    if {![file isfile $folder/$file] || [file size $folder/$file] == 0} {
      fault "$level/$file is missing or empty"
      return
    }
  }
  if {![gds_has_structure $folder/$level.gds $level]} {
    fault "$level.gds is no GDS stream with a structure $level"
  }

  # ports of every view
  set lef [read_lef $folder/$level.lef $level]
  set views [dict create $level.lef [dict get $lef pins]]
  foreach corner $corners {
    set liberty($corner) [read_liberty $folder/${level}_$corner.lib]
    dict set views ${level}_$corner.lib [dict get $liberty($corner) pins]
  }
  dict set views $level.v         [read_netlist $folder/$level.v $level]
  dict set views ${level}_synth.v [read_netlist $folder/${level}_synth.v $level]
  dict set views $level.spef      [read_spef $folder/$level.spef $level]

  set signature [dict map {view pins} $views {signatures $pins}]
  set names [lsort -unique [concat {*}[lmap {view table} $signature {dict keys $table}]]]
  set agreed 1
  foreach name $names {
    set groups {}
    dict for {view table} $signature {
      dict lappend groups [expr {[dict exists $table $name] ? [dict get $table $name] : "missing"}] $view
    }
    if {[dict size $groups] > 1} {
      fault "$level port $name: [join [lmap {text where} $groups {string cat "$text in " [join $where {, }]}] {; }]"
      set agreed 0
    }
  }
  if {$agreed} {
    note "$level: [llength $names] ports ([dict size [dict get $lef pins]] bits) agree in [join [dict keys $views] {, }]"
  }

  # supply pins, obstructions and names
  set before $::faults
  if {[lsort -stride 2 [dict get $lef supplies]] ne {VDD POWER VSS GROUND}} {
    fault "$level.lef: supply pins {[dict get $lef supplies]}, expected VDD POWER and VSS GROUND"
  }
  if {![llength [dict get $lef obstructions]]} {
    fault "$level.lef: no obstruction"
  }
  foreach corner $corners {
    set view ${level}_$corner.lib
    set supplies [lsort -stride 2 [dict get $liberty($corner) supplies]]
    if {$supplies ne {VDD primary_power VSS primary_ground}} {
      fault "$view: supply pins {$supplies}, expected VDD primary_power and VSS primary_ground"
    }
    if {[dict get $liberty($corner) library] ne "${level}_$corner" || [dict get $liberty($corner) cell] ne $level} {
      fault "$view: library [dict get $liberty($corner) library] and cell [dict get $liberty($corner) cell]"
    }
    foreach text [dict get $liberty($corner) faults] {
      fault "$view: $text"
    }
  }
  if {$::faults == $before} {
    note "$level: VDD and VSS in the LEF and every Liberty view, obstructions on [join [dict get $lef obstructions] { }]"
  }

  # pin edges
  set before $::faults
  lassign [dict get $lef size] width height
  set counts {}
  dict for {pin rects} [dict get $lef shapes] {
    set target ""
    foreach {edge patterns} [dict get $sides $level] {
      if {[matches_any $patterns $pin]} {
        set target $edge
        break
      }
    }
    set edges [pin_edges $rects $width $height]
    if {![llength $rects]} {
      fault "$level.lef: $pin has no shape"
    } elseif {$target eq ""} {
      fault "$level.lef: $pin has no target edge"
    } elseif {$target ni $edges} {
      fault "$level.lef: $pin is on the [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, target $target"
    } else {
      dict incr counts $target
    }
  }
  if {$::faults == $before} {
    note "$level: signal pins on their target edge: $counts"
  }

  # constraints by mode, against the routed netlist's ports
  set pins [dict get $views $level.v]
  set directions {create_clock input set_case_analysis input set_input_delay input set_output_delay output}
  foreach mode $modes {
    set view ${level}_$mode.sdc
    set before $::faults
    lassign [read_sdc $folder/$view] collections commands
    set named [dict create inputs:all [dict keys [dict filter $pins value input]] \
                           outputs:all [dict keys [dict filter $pins value output]]]
    set references 0
    foreach {handle patterns} $collections {
      if {![string match ports:* $handle]} continue
      set bits {}
      foreach pattern $patterns {
        incr references
        set matched [matching $pattern $pins]
        if {![llength $matched]} {
          fault "$view: $pattern names no port"
        }
        lappend bits {*}$matched
      }
      dict set named $handle $bits
    }

    set covered [dict create create_clock {} set_case_analysis {} set_input_delay {} set_output_delay {}]
    foreach entry $commands {
      lassign $entry command handle
      if {![dict exists $directions $command] || [string match pins:* $handle]} continue
      if {![dict exists $named $handle]} {
        fault "$view: $command names no ports"
        continue
      }
      set wrong {}
      foreach pin [dict get $named $handle] {
        if {[dict get $pins $pin] ne [dict get $directions $command]} {
          lappend wrong $pin
        }
        dict lappend covered $command $pin
      }
      if {[llength $wrong]} {
        fault "$view: $command on [llength $wrong] ports of the other direction: [lrange $wrong 0 7]"
      }
    }
    set all_covered [concat {*}[dict values $covered]]
    set loose [lmap pin [dict keys $pins] {expr {$pin in $all_covered ? [continue] : $pin}}]
    if {[llength $loose]} {
      fault "$view: [llength $loose] ports are neither clock nor held nor delayed: [lrange $loose 0 7]"
    }
    if {$::faults == $before} {
      note "$view: $references port patterns name ports of the right direction, every port is clock, held or delayed"
    }
    set mode_covered($mode) $covered
  }

  # Liberty arcs of the functional port budgets, and the clock insertion delay
  set budgeted_inputs [lmap pin [lsort -unique [dict get $mode_covered(func) set_input_delay]] {
    expr {$pin in [dict get $unread_inputs $level] ? [continue] : $pin}
  }]
  set budgeted_outputs [lsort -unique [dict get $mode_covered(func) set_output_delay]]
  set clocks [lsort -unique [dict get $mode_covered(func) create_clock]]
  set before $::faults
  foreach corner $corners {
    set view ${level}_$corner.lib
    set arcs [dict get $liberty($corner) arcs]
    set types [dict create]
    foreach pin [dict keys $pins] {
      dict set types $pin [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
    }
    set without {}
    foreach pin $budgeted_inputs {
      if {[lsearch -glob [dict get $types $pin] setup_*] < 0 || [lsearch -glob [dict get $types $pin] hold_*] < 0} {
        lappend without $pin
      }
    }
    foreach pin $budgeted_outputs {
      if {[lsearch -regexp [dict get $types $pin] {^(rising|falling)_edge$}] < 0} {
        lappend without $pin
      }
    }
    if {[llength $without]} {
      fault "$view: [llength $without] budgeted ports without their arcs: [lrange $without 0 7]"
    }
    foreach clock $clocks {
      if {$clock ni [dict get $liberty($corner) clocks] ||
          "min_clock_tree_path" ni [dict get $types $clock] || "max_clock_tree_path" ni [dict get $types $clock]} {
        fault "$view: clock pin $clock without its insertion delay"
      }
    }
  }
  if {$::faults == $before} {
    note "$level: setup and hold arcs on [llength $budgeted_inputs] inputs, output arcs on [llength $budgeted_outputs]\
          outputs, insertion delay on [join $clocks { }] at [join $corners {, }]"
  }
}

# ======================================================================
# Run
# ======================================================================

foreach level $levels {
  if {[catch {check_level $bundle $level} message]} {
    fault "$level: $message"
  }
}

# against the reference release's abstracts
proc compare_lef {bundle reference level} {
  set ours   [read_lef $bundle/$level/$level.lef $level]
  set theirs [read_lef $reference/$level.lef $level]
  set before $::faults
  if {[dict get $ours size] ne [dict get $theirs size]} {
    fault "$level.lef: size [dict get $ours size], reference [dict get $theirs size]"
  }
  foreach key {pins supplies} {
    set names [lsort -unique [concat [dict keys [dict get $ours $key]] [dict keys [dict get $theirs $key]]]]
    set differ {}
    foreach name $names {
      if {![dict exists $ours $key $name] || ![dict exists $theirs $key $name] ||
          [dict get $ours $key $name] ne [dict get $theirs $key $name]} {
        lappend differ $name
      }
    }
    if {[llength $differ]} {
      fault "$level.lef: [llength $differ] $key differ from the reference in name or kind: [lrange $differ 0 7]"
    }
  }
  set moved {}
  dict for {pin rects} [dict get $theirs shapes] {
    if {![dict exists $ours shapes $pin]} continue
    set a [lsort [lmap rect [dict get $ours shapes $pin] {lmap v $rect {format %.4f $v}}]]
    set b [lsort [lmap rect $rects {lmap v $rect {format %.4f $v}}]]
    if {$a ne $b} {
      lappend moved $pin
    }
  }
  if {[llength $moved]} {
    fault "$level.lef: [llength $moved] pins differ from the reference in shape or place: [lrange $moved 0 7]"
  }
  if {$::faults == $before} {
    note "$level.lef: size, [dict size [dict get $theirs pins]] signal pins with their shapes and\
          [dict size [dict get $theirs supplies]] supply pins as in $reference/$level.lef"
  }
}

if {$reference ne ""} {
  foreach level $levels {
    if {![file isfile $reference/$level.lef]} {
      fault "reference $reference/$level.lef is missing"
    } elseif {[catch {compare_lef $bundle $reference $level} message]} {
      fault "$level: $message"
    }
  }
}

foreach file $power_files {
  if {![file isfile $bundle/power/$file] || [file size $bundle/power/$file] == 0} {
    fault "power/$file is missing or empty"
  }
}

if {$faults} {
  puts "check_handoff: FAIL, $faults faults in $bundle"
  exit 1
}
puts "check_handoff: PASS, $bundle"
