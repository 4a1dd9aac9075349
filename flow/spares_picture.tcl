# ----------------------------------------------------------------------
# spares_picture.tcl: picture of a level's spare cells
# ----------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer draws no highlight without its window, so every other
# standard cell leaves the picture's copy of the layout. For a change
# only its spares and its nets stay.
set block [ord::get_db_block]
set kept_cells {}
set kept_nets  {}
if {[info exists ::env(CHANGE_MAPPING)]} {
  set mapping [open $::env(CHANGE_MAPPING)]
  gets $mapping
  while {[gets $mapping line] >= 0} {
    dict set kept_cells [lindex $line 2] 1
    foreach connection [lrange $line 4 end] {
      dict set kept_nets [lindex [split $connection =] 1] 1
    }
  }
  close $mapping
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict size $kept_cells] ? [dict exists $kept_cells $name] : [string match spare_* $name]} continue
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $kept_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
