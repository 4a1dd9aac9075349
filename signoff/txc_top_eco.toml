# ----------------------------------------------------------------------
# txc_top_eco.toml: sign-off of the top with its memory clock gates
# ----------------------------------------------------------------------

include  = "signoff/txc_top.limits.toml"
name     = "txc_top-eco"
design   = "designs/txc_top_eco.json"
patience = 4

[files]
synth = "build/top_eco/synth/txc_top.v"
def   = "build/top_eco/final/txc_top.def"
gds   = "build/top_eco/final/txc_top.gds"

# ======================================================================
# Start database
# ======================================================================

# Release 1.1 is a functional change on the routed top of release 1.0.
# Every 1.0 cell stays where it is, and only fill gives way to the new
# gates and delay cells, so nothing is excepted.
[frozen]
start  = "build/top/final/txc_top.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "the memory clock gates of plan section 5.5 and the delay cells at memory inputs are added beside the 1.0 cells, which keep their places"

# ======================================================================
# Goals of the change
# ======================================================================

# plan section 5.5: seven row buffer gates, two gates a table and up to
# 40 delay cells at memory inputs
[[goal]]
figure = "cells_added"
max    = 63

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# plan section 5.5: clock, enable and test enable nets of the gates and
# two nets for each delay cell
[[goal]]
figure = "nets_rerouted"
max    = 150

# ======================================================================
# Benches
# ======================================================================

# Clock gate edges of plan sections 5.2 and 5.5, read
# by probes bound to every clock gate cell of the kit.
[[extra_bench]]
top      = "txc_tb"
files    = ["tb/txc_model.sv", "tb/txc_tb.sv", "build/eco/tests/gating/txc_gate_check.sv"]
plusargs = ["+test=idle", "+test=packets", "+test=reset", "+test=random +seed=1", "+test=status_gap"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txc_top_func.sdc"]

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
lef  = "build/tile/views/txc_tile.lef"
gds  = "build/tile/final/txc_tile.gds"
lib  = { slow = "build/tile/views/txc_tile_SS.lib", typical = "build/tile/views/txc_tile_TT.lib", fast = "build/tile/views/txc_tile_FF.lib" }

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
