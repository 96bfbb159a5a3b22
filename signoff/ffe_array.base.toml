# ----------------------------------------------------------------------
# ffe_array.base.toml: top files of the base build
# ----------------------------------------------------------------------

design = "$grade_design"

[files]
synth = "build/ffe_array/synth/ffe_array.v"
def   = "build/ffe_array/final.def"
gds   = "build/ffe_array/final.gds"

# ----------------------------------------------------------------------
# Hardened lane tile
# ----------------------------------------------------------------------

[[macro]]
name = "ffe_lane"
lef  = "build/ffe_array/tile/ffe_lane.lef"
gds  = "build/ffe_lane/views/ffe_lane.gds"
lib  = { slow = "build/ffe_lane/views/ffe_lane.ss.lib", typical = "build/ffe_lane/views/ffe_lane.tt.lib", fast = "build/ffe_lane/views/ffe_lane.ff.lib" }

# The levels check reads the tile run of the same grade.
report = "build/signoff/$tile_config/report.json"
