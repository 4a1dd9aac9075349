# ----------------------------------------------------------------------
# txc_top.toml: sign-off configuration of the classifier top
# ----------------------------------------------------------------------

include  = "signoff/txc_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/top/synth/txc_top.v"
def   = "build/top/final/txc_top.def"
gds   = "build/top/final/txc_top.gds"

# ======================================================================
# Benches
# ======================================================================

# Clock gate edges of plan section 5.2, read by a probe bound to the kit's
# gate cell. The main bench's gate-level runs flatten the top's cells and
# would leave its three gates without a probe, so the check runs here.
[[extra_bench]]
top      = "txc_tb"
files    = ["tb/txc_model.sv", "tb/txc_tb.sv", "tests/gating/txc_gate_check.sv"]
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
