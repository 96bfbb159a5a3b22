include = ["signoff/ffe_array_4g25.limits.toml", "signoff/ffe_array.bumps.toml", "signoff/ffe_array.project.toml",
           "signoff/ffe_array.$variant.toml", "$window_file"]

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
window_file    = "signoff/workload.sustained.toml"
