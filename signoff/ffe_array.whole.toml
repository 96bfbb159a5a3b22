# ----------------------------------------------------------------------
# ffe_array.whole.toml: energy goals of ffe_array, on the whole workload run
# ----------------------------------------------------------------------

# No power window: the activity of the whole run, with its reset,
# configuration and read-back, on which these goals were set. It replaces
# workload.sustained.toml in a run of the power check and the goals alone:
#   signoff run signoff/ffe_array.toml --only power,goals -D window_file=signoff/ffe_array.whole.toml
# (make power-whole). The sign-off itself takes the sustained window, on
# which these goals do not bear (specification, section 10.1).

# Workload power at TT no higher than release 1.5's array (run 033) and
# than release 1.4's top cells (run 030). Targets of releases 1.6 and 1.7,
# not limits of the specification.
[[goal]]
figure = "power_mw"
max    = 70.088

[[goal]]
figure = "top_cells_mw"
value  = "power_mw - macro_power_mw"
max    = 6.003
