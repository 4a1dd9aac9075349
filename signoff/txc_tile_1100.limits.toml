# ----------------------------------------------------------------------
# txc_tile_1100.limits.toml: limits of the 1,100 MHz classifier tile
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# ======================================================================
# Clock by mode
# ======================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ======================================================================
# Outline
# ======================================================================

# The outline that the 58% starting utilization gave at RTL freeze:
# 86.994 x 58.860 um, 5,120.5 um2 (aspect 1.48:1).

[[goal]]
figure = "die_area_um2"
max    = 5121.0
