# ----------------------------------------------------------------------
# ffe_array.project.toml: top settings of both speed grades
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ffe_array.func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/ffe_array.shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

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

# One entry for each unreached point, whose text matches that point's
# line alone (each default is written on a line of its own form).
[[coverage.exclude]]
module = "cfg_stream_decoder"
text   = ["default: seq_state = IDLE;"]
reason = "the state case's default: the decoder's state register has six states in three bits, and no input leads from reset to codes 6 or 7"

[[coverage.exclude]]
module = "cfg_stream_decoder"
text   = ["default: ;"]
reason = "the packet buffer's case default: the buffer's clock gate opens only in reset, COLLECT and WAIT unless scan_en is 1, so the other states reach the buffer only in shift mode, which the benches never enter (scan_en stays 0)"

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# The feed points in the included file are written by the bump map's
# script, so the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/ffe_array.bumps.toml"
built     = "$build/ffe_array/bumps/power_sources.toml"
