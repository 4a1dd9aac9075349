# ----------------------------------------------------------------------
# txc_top_1100_metal.toml: status state change in metal alone
# ----------------------------------------------------------------------

include  = "signoff/txc_top_1100.limits.toml"
design   = "designs/txc_top_1100_metal.json"
patience = 4

[files]
synth = "build/top_1100_metal/synth/txc_top.v"
def   = "build/top_1100_metal/final/txc_top.def"
gds   = "build/top_1100_metal/final/txc_top.gds"

# ======================================================================
# Start database
# ======================================================================

# The change reconnects spare cells of the routed base top and routes
# the nets that it touches, so every cell and the grid stay as they are.
[frozen]
start  = "build/top_1100_spares/final/txc_top.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the status state field is a metal-only change on the spare top of release 1.3: its cells, fill, pins, outline and the grid's M8 and M9 stay those of the base (plan section 10.3)"

# ======================================================================
# Goals of the change and the grade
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

# plan section 9.8: the grade's goal, here on the power of the whole
# workload run, by which this release was signed off; the maintenance
# releases take the sustained window (plan section 11.3)
[[goal]]
figure = "power_mw"
max    = 140

# ======================================================================
# Benches
# ======================================================================

# Clock gate edges of plan sections 5.2 and 5.5, read
# by probes bound to every clock gate cell of the kit.
[[extra_bench]]
top      = "txc_tb"
files    = ["build/eco_1.3/tb/txc_model.sv", "build/eco_1.3/tb/txc_tb.sv", "build/eco_1.3/tests/gating/txc_gate_check.sv"]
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
patch = "tests/cases/status_state_wrong.patch"
fails = "bench"
