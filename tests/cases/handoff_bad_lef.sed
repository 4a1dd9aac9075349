# ----------------------------------------------------------------------
# handoff_bad_lef.sed: top abstract with one pin lost, one moved
# ----------------------------------------------------------------------

# result pin dropped
/^  PIN res_last$/,/^  END res_last$/d

# tap pin moved from the south edge to the north edge
/^  PIN tap_valid$/,/^  END tap_valid$/s/RECT \+\([0-9.]\+\) 0 \([0-9.]\+\) 0\.48 ;/RECT  \1 199.32 \2 199.8 ;/
