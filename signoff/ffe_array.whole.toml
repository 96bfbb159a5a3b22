# ----------------------------------------------------------------------
# ffe_array.whole.toml: the power check of ffe_array on the whole workload run
# ----------------------------------------------------------------------

# No power window: the activity of the whole run, with its reset,
# configuration and read-back, on which the project's energy goals were
# set. It takes the place of workload.sustained.toml in a run of the power
# check alone (make power-whole):
#   signoff run signoff/ffe_array.toml --only power -D window_file=signoff/ffe_array.whole.toml
# The breakdown (make power-breakdown) judges the goals on that run. The
# sign-off itself takes the sustained window (specification, section 15.2).
