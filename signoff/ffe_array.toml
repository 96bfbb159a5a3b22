include = ["signoff/ffe_array.limits.toml", "signoff/ffe_array.bumps.toml", "signoff/ffe_array.project.toml",
           "signoff/ffe_array.$variant.toml", "$window_file"]

# ----------------------------------------------------------------------
# ffe_array.toml: top sign-off, 5.0 GBd grade
# ----------------------------------------------------------------------

# The base build, or a metal-only ECO of it with -D variant=eco -D eco=NAME
[vars]
variant        = "base"
eco            = ""
build          = "build"
config         = "ffe_array"
tile_config    = "ffe_lane"
grade_design   = "design.json"
core_period_ps = "800"
window_file    = "signoff/workload.sustained.toml"
