# ----------------------------------------------------------------------
# vt_share.tcl: threshold flavour shares of ASAP7 netlists
# ----------------------------------------------------------------------

# Usage: tclsh vt_share.tcl LIMIT_PCT NETLIST...
# Counts the kit's cells by flavour, taps, fill and decap aside, and
# fails where SLVT is over LIMIT_PCT of the cells of any netlist.

set flavours {L LVT SL SLVT R RVT SRAM SRAM}
set physical {^(TAPCELL|FILLER|DECAP)}

lassign $argv limit
set netlists [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $netlists]} {
  puts stderr "usage: tclsh vt_share.tcl LIMIT_PCT NETLIST..."
  exit 2
}

set failed 0
puts [format "%-48s %8s %7s %7s %7s %7s" netlist cells LVT% SLVT% RVT% SRAM%]
foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
  set total 0
  foreach {match cell suffix} [regexp -all -inline -line {^\s*(\S+)_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(} $text] {
    if {[regexp $physical $cell]} continue
    dict incr counts [dict get $flavours $suffix]
    incr total
  }
  if {$total == 0} {
    puts stderr "$netlist: no ASAP7 cell found"
    exit 2
  }

  set shares [dict map {flavour count} $counts { expr {100.0 * $count / $total} }]
  puts [format "%-48s %8d %7.1f %7.1f %7.1f %7.1f" $netlist $total \
          [dict get $shares LVT] [dict get $shares SLVT] [dict get $shares RVT] [dict get $shares SRAM]]
  if {[dict get $shares SLVT] > $limit} {
    puts stderr [format "%s: SLVT is %.1f%% of the cells, over %s%%" $netlist [dict get $shares SLVT] $limit]
    set failed 1
  }
}
exit $failed
