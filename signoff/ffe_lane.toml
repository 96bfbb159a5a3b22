include = ["signoff/ffe_lane.limits.toml", "signoff/ffe_lane.$variant.toml"]

# The base build, or a metal-only ECO of it with -D variant=eco -D eco=NAME
[vars]
variant      = "base"
eco          = ""
build        = "build"
bench_define = "ECO_NONE"

[[mode]]
name = "func"
sdc  = ["constraints/ffe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffe_lane.shift.sdc"]

# ----------------------------------------------------------------------
# Tile port budgets (specification, section 6)
# ----------------------------------------------------------------------

# Samples first, since a later entry can only tighten an earlier one.
[[timing.port]]
name     = "adc_*"
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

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

# ----------------------------------------------------------------------
# Release 1.3 energy target
# ----------------------------------------------------------------------

# Workload energy per cycle at most 10% above release 1.2's: its 6.600 mW
# at TT (run 018) times 1.25 / 1.0625 for the clock, times 1.10. A target
# of this release, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 8.54
