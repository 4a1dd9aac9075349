# ----------------------------------------------------------------------
# txc_top_1100.limits.toml: limits of the 1,100 MHz classifier top
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates for static drop
[power.macro_mw]
fakeram_256x64    = 4.0
fakeregfile_64x64 = 2.0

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
# Port budgets by interface and mode
# ======================================================================

[[timing.port]]
name      = "tap_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
# Stream goals from the sustained workload
# ======================================================================

[[goal]]
figure = "bench_pixels_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_latency_cycles"
max    = 25

# ======================================================================
# Outline
# ======================================================================

# The outline frozen with the RTL: a 2:1 rectangle of 399.600 x
# 199.800 um, 79,840.1 um2, holding two rows of four tiles with 11.934 um
# channels and the macro band between them.

[[goal]]
figure = "die_area_um2"
max    = 79841.0
