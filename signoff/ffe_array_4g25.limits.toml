# ----------------------------------------------------------------------
# ffe_array_4g25.limits.toml: top level limits of the 4.25 GBd grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 20000

# The top's share of 2.4% at peak power, which is 3% at 1.25 times it.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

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
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ----------------------------------------------------------------------
# Throughput: four decisions per lane per cycle, eight lanes
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_decisions_per_cycle"
min    = 32

# ----------------------------------------------------------------------
# Outline: 305.28 x 194.4 um from the tile, channels and spine
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 59350
