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
# Release 1.5 energy target
# ----------------------------------------------------------------------

# Workload power at TT no higher than release 1.4's 71.185 mW (run 030).
# A target of this release, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 71.185
