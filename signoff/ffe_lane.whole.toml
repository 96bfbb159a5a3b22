# ----------------------------------------------------------------------
# ffe_lane.whole.toml: energy goals of ffe_lane, on the whole workload run
# ----------------------------------------------------------------------

# No power window: the activity of the whole run, with its reset,
# configuration and read-back, on which these goals were set. It replaces
# workload.sustained.toml in a run of the power check and the goals alone:
#   signoff run signoff/ffe_lane.toml --only power,goals -D window_file=signoff/ffe_lane.whole.toml
# (make power-whole). The sign-off itself takes the sustained window, on
# which these goals do not bear (specification, section 10.1).

# Workload power at TT no higher than release 1.4's 8.148 mW (run 030).
# A target of releases 1.5 to 1.7, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 8.148
