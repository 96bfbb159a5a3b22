# ----------------------------------------------------------------------
# ffe_lane.base.toml: tile files of the base build
# ----------------------------------------------------------------------

design = "$grade_design"

[files]
synth = "build/ffe_lane/synth/ffe_lane.v"
def   = "build/ffe_lane/final.def"
gds   = "build/ffe_lane/final.gds"
