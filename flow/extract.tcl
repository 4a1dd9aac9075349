# ----------------------------------------------------------------------
# extract.tcl: parasitics of the final layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# The kit has one set of extraction rules, so every corner reads the
# same file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
