# ----------------------------------------------------------------------
# ffe_lane.project.toml: lane tile settings of both speed grades
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ffe_lane.func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/ffe_lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# ----------------------------------------------------------------------
# Tile port budgets (specification, section 6)
# ----------------------------------------------------------------------

# Samples first, since a later entry can only tighten an earlier one.
[[timing.port]]
name     = "adc_*"
input_ns = [0.0, 0.410]
driver   = "BUFx4_ASAP7_75t_R"

# Control inputs hold from the earliest arrival that the routed top gives
# them less 10 ps (specification, section 6).
[[timing.port]]
name     = "csr_*"
input_ns = [0.017, 0.450]

[[timing.port]]
name     = "adapt_*"
input_ns = [0.035, 0.450]

[[timing.port]]
name     = "rst_n"
input_ns = [0.038, 0.450]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------
# Tile testbench at its own ports
# ----------------------------------------------------------------------

[[extra_bench]]
top      = "ffe_lane_tb"
files    = ["model/ffe_lane_model.sv", "tb/ffe_lane_tb.sv"]
defines  = ["$bench_define"]
plusargs = ["+test=registers", "+test=adaptation", "+test=reset_traffic", "+test=samples", "+test=write_timing"]
