# ----------------------------------------------------------------------
# ffe_array.eco.toml: top files of a metal-only ECO variant
# ----------------------------------------------------------------------

name   = "$config-eco"
design = "$build/eco/$eco/designs/$config.json"

[files]
synth = "$build/eco/$eco/ffe_array/synth/ffe_array.v"
def   = "$build/eco/$eco/ffe_array/final.def"
gds   = "$build/eco/$eco/ffe_array/final.gds"

[frozen]
start  = "$build/ffe_array/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change moves metal revision bits to their other ties and rewires spare cells"

# The tile abstract is the base one, since a metal-only change keeps the
# tile's pins and outline. The levels check reads the tile variant's run of the same grade.
[[macro]]
name   = "ffe_lane"
lef    = "$build/eco/$eco/ffe_array/tile/ffe_lane.lef"
gds    = "$build/eco/$eco/ffe_lane/views/ffe_lane.gds"
lib    = { slow = "$build/eco/$eco/ffe_lane/views/ffe_lane.ss.lib", typical = "$build/eco/$eco/ffe_lane/views/ffe_lane.tt.lib", fast = "$build/eco/$eco/ffe_lane/views/ffe_lane.ff.lib" }
report = "$build/eco/$eco/signoff/$tile_config/report.json"
