# ----------------------------------------------------------------------
# abstract.tcl: LEF abstract of a level for the level above
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
