include = ["signoff/ffe_lane.limits.toml", "signoff/ffe_lane.project.toml", "signoff/ffe_lane.$variant.toml"]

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

# ----------------------------------------------------------------------
# Release 1.3 energy target
# ----------------------------------------------------------------------

# Workload energy per cycle at most 10% above release 1.2's: its 6.600 mW
# at TT (run 018) times 1.25 / 1.0625 for the clock, times 1.10. A target
# of this release, not a limit of the specification.
[[goal]]
figure = "power_mw"
max    = 8.54
