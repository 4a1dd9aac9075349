# ----------------------------------------------------------------------
# picture.tcl: picture of a level's layout without its grid
# ----------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
