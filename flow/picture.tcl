# ----------------------------------------------------------------------
# picture.tcl: picture of a level's layout without its grid
# ----------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
