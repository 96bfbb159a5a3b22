# ----------------------------------------------------------------------
# ffe_lane_4g25.limits.toml: lane tile limits of the 4.25 GBd grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the tile's 12,749 cells at TAPS = 12, the largest tap count.
cells = 25500

# The tile's share of 2.4% at peak power, which is 3% at 1.25 times it.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

# 4.25 GBd lanes at four samples a clock: 1.0625 GHz.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Outline: 64.8 um square, 54% utilization at placement start
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 4200
