include = ["signoff/ffe_array.limits.toml", "signoff/ffe_array.bumps.toml", "signoff/ffe_array.project.toml",
           "signoff/ffe_array.$variant.toml"]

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

# ----------------------------------------------------------------------
# Energy goals
# ----------------------------------------------------------------------

# Workload power at TT no higher than release 1.5's array (run 033) and
# than release 1.4's top cells (run 030). Targets of release 1.6, not
# limits of the specification.
[[goal]]
figure = "power_mw"
max    = 70.088

[[goal]]
figure = "top_cells_mw"
value  = "power_mw - macro_power_mw"
max    = 6.003
