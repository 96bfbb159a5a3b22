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
# Release 1.3 energy target
# ----------------------------------------------------------------------

# Workload energy per cycle at most 10% above release 1.2's: its 57.723 mW
# at TT (run 018) times 1.25 / 1.0625 for the clock, times 1.10. A target
# of this release, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 74.70
