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

# Release 1.3.1 is the result field mend on the changed top of release
# 1.3, in metal alone on its spare cells, so every cell and the grid stay
# as they are (plan section 11).
[frozen]
start  = "build/top_1100_metal/final/txc_top.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the result field mend of release 1.3.1 is a metal-only change on the changed top of release 1.3: its cells, fill, pins, outline and the grid's M8 and M9 stay those of the base (plan section 11)"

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

# plan section 11: the nets of four spare gates, the reset leaf they
# tap, their ties, and what the router moves beside them
[[goal]]
figure = "nets_rerouted"
max    = 30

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

# Clock gate edges of plan sections 5.2 and 5.5, read
# by probes bound to every clock gate cell of the kit.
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
lef  = "build/tile_1100_spares/views/txc_tile.lef"
gds  = "build/tile_1100_spares/final/txc_tile.gds"
lib  = { slow = "build/tile_1100_spares/views/txc_tile_SS.lib", typical = "build/tile_1100_spares/views/txc_tile_TT.lib", fast = "build/tile_1100_spares/views/txc_tile_FF.lib" }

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
