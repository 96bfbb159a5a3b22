# ----------------------------------------------------------------------
# ffe_lane_4g25.whole.toml: energy goals of ffe_lane_4g25, on the whole workload run
# ----------------------------------------------------------------------

# No power window: the activity of the whole run, with its reset,
# configuration and read-back, on which these goals were set. It replaces
# workload.sustained.toml in a run of the power check and the goals alone:
#   signoff run signoff/ffe_lane_4g25.toml --only power,goals -D window_file=signoff/ffe_lane_4g25.whole.toml
# (make power-whole). The sign-off itself takes the sustained window, on
# which these goals do not bear (specification, section 10.1).

# Workload power at TT no higher than release 1.4's 6.924 mW at 0.941 ns
# (run 030).
[[goal]]
figure = "power_mw"
max    = 6.924
