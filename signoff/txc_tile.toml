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
# Power
# ======================================================================

# The workload run marks a window of full-rate lines past the sixth line
# of a swath, so power is that of sustained traffic. The bench is that of
# the maintenance releases, which marks it.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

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

# ======================================================================
# Port budgets, from the top's pipeline
# ======================================================================

# Every tile input is driven by a top register and every output feeds
# one, so the top's side of each path takes 600 ps and the tile keeps
# 370 ps after the 30 ps uncertainty.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the widest configuration register has 28 bits, and a write ignores the bits above it"
