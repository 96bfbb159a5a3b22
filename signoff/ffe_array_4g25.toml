include = ["signoff/ffe_array_4g25.limits.toml", "signoff/ffe_array.bumps.toml", "signoff/ffe_array.project.toml",
           "signoff/ffe_array.$variant.toml"]

# ----------------------------------------------------------------------
# ffe_array_4g25.toml: top sign-off, 4.25 GBd grade
# ----------------------------------------------------------------------

# The same layout as the 5.0 GBd grade, with the tile counted from its
# own grade's run. The design description is the top's with the core
# clock at 0.941 ns, written by make grade-designs.
[vars]
variant        = "base"
eco            = ""
build          = "build"
config         = "ffe_array_4g25"
tile_config    = "ffe_lane_4g25"
grade_design   = "build/designs/ffe_array_4g25.json"
core_period_ps = "941"

# ----------------------------------------------------------------------
# Energy goals
# ----------------------------------------------------------------------

# Workload power at TT no higher than release 1.5's array (run 033) and
# than release 1.4's top cells (run 030). Targets of release 1.6, not
# limits of the specification.
[[goal]]
figure = "power_mw"
max    = 59.562

[[goal]]
figure = "top_cells_mw"
value  = "power_mw - macro_power_mw"
max    = 5.101
