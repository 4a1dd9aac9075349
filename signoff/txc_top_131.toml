# ----------------------------------------------------------------------
# txc_top_131.toml: sign-off of the release 1.3.1 top
# ----------------------------------------------------------------------

include  = "signoff/txc_top_1100.limits.toml"
design   = "designs/txc_top_131.json"
patience = 4

[files]
synth = "build/top_131/synth/txc_top.v"
def   = "build/top_131/final/txc_top.def"
gds   = "build/top_131/final/txc_top.gds"

# ======================================================================
# Start database
# ======================================================================

# Release 1.3.1 is release 1.3 built anew with the mend and the power
# change: the status state field is made in metal alone on the spares of
# its base, so every cell and the grid stay those of the base (plan
# sections 10.3 and 11.5).
[frozen]
start  = "build/top_131_base/final/txc_top.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the status state field of release 1.3.1 is a metal-only change on its spare base: its cells, fill, pins, outline and the grid's M8 and M9 stay those of the base (plan sections 10.3 and 11.5)"

# ======================================================================
# Goals
# ======================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# plan section 10.3: the change's own nets and those that the router
# moves beside them
[[goal]]
figure = "nets_rerouted"
max    = 100

# plan section 9.8: the grade's power goal, on the sustained window
[[goal]]
figure = "power_mw"
max    = 140

# ======================================================================
# Power
# ======================================================================

# The workload run marks a window of full-rate lines past the sixth line
# of a swath, so power is that of sustained traffic.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ======================================================================
# Benches
# ======================================================================

# Clock gate edges of plan sections 5.2, 5.5 and 11.5, read by probes
# bound to every clock gate cell of the kit.
[[extra_bench]]
top      = "txc_tb"
files    = ["build/eco_1.3.1/tb/txc_model.sv", "build/eco_1.3.1/tb/txc_tb.sv", "build/eco_1.3.1/tests/gating/txc_gate_check.sv"]
plusargs = ["+test=idle", "+test=packets", "+test=reset", "+test=random +seed=1", "+test=status_gap"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txc_top_1100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txc_top_shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "txc_tile"
lef  = "build/tile_131/views/txc_tile.lef"
gds  = "build/tile_131/final/txc_tile.gds"
lib  = { slow = "build/tile_131/views/txc_tile_SS.lib", typical = "build/tile_131/views/txc_tile_TT.lib", fast = "build/tile_131/views/txc_tile_FF.lib" }

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, "txc_tile/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement; each top chain runs through the top's own flops and a lockup latch into its tile's first chain, which rewires the tiles' scan_in[0] pins, and a tile reads its scan inputs only with scan_en high"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch joins each top chain to its tile's chain, which runs on another clock tree"

# ======================================================================
# Faults
# ======================================================================

[[fault]]
patch = "tests/cases/status_state_wrong_131.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/result_fields_unmended_131.patch"
fails = "bench"
says  = "res_valid 0 with res_pkt 1"

# The gate check is the extra bench, whose failing run the coverage
# check counts as an error, not as a failed item, so these faults run it
# in the project's own simulation of the same runs.
[[fault]]
patch   = "tests/cases/table_read_every_window_131.patch"
command = "make r131-check-gates"
says    = "read gate passed the edge, expected to block it"

[[fault]]
patch   = "tests/cases/entry_gates_open_131.patch"
command = "make r131-check-gates"
says    = "entry 0 gate passed the edge, expected to block it"
