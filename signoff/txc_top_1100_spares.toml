# ----------------------------------------------------------------------
# txc_top_1100_spares.toml: grade top with spare cells
# ----------------------------------------------------------------------

include  = "signoff/txc_top_1100.limits.toml"
design   = "designs/txc_top_1100.json"
patience = 4

[files]
synth = "build/top_1100_spares/synth/txc_top.v"
def   = "build/top_1100_spares/final/txc_top.def"
gds   = "build/top_1100_spares/final/txc_top.gds"

# ======================================================================
# Start database
# ======================================================================

# The base of release 1.3 is the grade with spare cells, a drop-in for
# the routed top of release 1.1 at its outline, pins and pin order.
[frozen]
start  = "build/top_eco/final/txc_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the spare top of release 1.3 takes the place of the release 1.1 top, so its outline, pins and pin order stay those of the 1.1 top (plan section 10.2)"

# ======================================================================
# Goals of the grade
# ======================================================================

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
files    = ["tb/txc_model.sv", "tb/txc_tb.sv", "build/eco/tests/gating/txc_gate_check.sv"]
plusargs = ["+test=idle", "+test=packets", "+test=reset", "+test=random +seed=1", "+test=status_gap"]

# ======================================================================
# Spare cells
# ======================================================================

# The spare cells and their tie cells need no entry here: their tied
# inputs and open outputs pass the structure check as they are (R16), and
# the spare flops sit in the scan chains like every other flop.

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
