# ----------------------------------------------------------------------
# txc_tile.toml: sign-off configuration of the classifier tile
# ----------------------------------------------------------------------

include = "signoff/txc_tile.limits.toml"
design  = "designs/txc_tile.json"

[files]
synth = "build/tile/synth/txc_tile.v"
def   = "build/tile/final/txc_tile.def"
gds   = "build/tile/final/txc_tile.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txc_tile_shift.sdc"]

# ======================================================================
# Macros seen by the bench around the tile
# ======================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"
