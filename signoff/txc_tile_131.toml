# ----------------------------------------------------------------------
# txc_tile_131.toml: sign-off of the release 1.3.1 tile
# ----------------------------------------------------------------------

include = "signoff/txc_tile_1100.limits.toml"
design  = "designs/txc_tile_131.json"

[files]
synth = "build/tile_131/synth/txc_tile.v"
def   = "build/tile_131/final/txc_tile.def"
gds   = "build/tile_131/final/txc_tile.gds"

# ======================================================================
# Start database
# ======================================================================

# The release 1.3.1 tile is the spare tile of release 1.3 built anew with
# the clock gates of the power change (plan section 11.5), a drop-in for
# the release 1.3 tile at its outline and pins.
[frozen]
start  = "build/tile/final/txc_tile.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the release 1.3.1 tile takes the place of the release 1.3 tile, whose outline, pins and pin order are those of the 1.1 tile (plan sections 10.2 and 11.5)"

# ======================================================================
# Spare cells
# ======================================================================

# The spare cells and their tie cells need no entry here: their tied
# inputs and open outputs pass the structure check as they are (R16), and
# the spare flops sit in the scan chains like every other flop.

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
sdc  = ["constraints/txc_tile_1100_func.sdc"]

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
# one. Of the 879 ps left after the 30 ps uncertainty, the top takes
# 540 ps on inputs, 650 ps on the flag outputs and 600 ps on the other
# outputs, and the tile keeps the rest (plan section 9.1).

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "flag_*"
modes     = ["func"]
output_ns = [0.0, 0.650]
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
