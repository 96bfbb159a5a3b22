include = ["signoff/ffe_lane_4g25.limits.toml", "signoff/ffe_lane.project.toml", "signoff/ffe_lane.$variant.toml",
           "$window_file"]

# ----------------------------------------------------------------------
# ffe_lane_4g25.toml: lane tile sign-off, 4.25 GBd grade
# ----------------------------------------------------------------------

# The same layout as the 5.0 GBd grade. The design description is the
# tile's with the core clock at 0.941 ns, written by make grade-designs.
[vars]
variant        = "base"
eco            = ""
build          = "build"
bench_define   = "ECO_NONE"
config         = "ffe_lane_4g25"
grade_design   = "build/designs/ffe_lane_4g25.json"
core_period_ps = "941"
window_file    = "signoff/workload.sustained.toml"
