include = ["signoff/ffe_array.limits.toml", "signoff/ffe_array.bumps.toml", "signoff/ffe_array.$variant.toml"]

# The base build, or a metal-only ECO of it with -D variant=eco -D eco=NAME
[vars]
variant = "base"
eco     = ""
build   = "build"

[[mode]]
name = "func"
sdc  = ["constraints/ffe_array.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffe_array.shift.sdc"]

# ----------------------------------------------------------------------
# Drivers and loads (specification, section 6)
# ----------------------------------------------------------------------

[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name     = "adc_*"
input_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "pcs_*"
output_ns = [0.0, 0.420]
load_ff   = 4

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# In functional mode scan_en is 0, so every scan flop takes its D input
# and the scan inputs reach no register's captured data.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs move only in shift mode, and scan_en holds every scan flop on its D input in functional mode"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "cfg_stream_decoder"
text   = ["default: begin"]
reason = "the decoder's state register has six states in three bits, and no input leads from reset to codes 6 or 7"

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# The feed points in the included file are written by the bump map's
# script, so the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/ffe_array.bumps.toml"
built     = "$build/ffe_array/bumps/power_sources.toml"

# ----------------------------------------------------------------------
# Release 1.3 energy target
# ----------------------------------------------------------------------

# Workload energy per cycle at most 10% above release 1.2's: its 57.723 mW
# at TT (run 018) times 1.25 / 1.0625 for the clock, times 1.10. A target
# of this release, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 74.70
