include = ["signoff/ffe_lane.limits.toml", "signoff/ffe_lane.project.toml", "signoff/ffe_lane.$variant.toml",
           "$window_file"]

# ----------------------------------------------------------------------
# ffe_lane.toml: lane tile sign-off, 5.0 GBd grade
# ----------------------------------------------------------------------

# The base build, or a metal-only ECO of it with -D variant=eco -D eco=NAME
[vars]
variant        = "base"
eco            = ""
build          = "build"
bench_define   = "ECO_NONE"
config         = "ffe_lane"
grade_design   = "designs/ffe_lane.json"
core_period_ps = "800"
window_file    = "signoff/workload.sustained.toml"
