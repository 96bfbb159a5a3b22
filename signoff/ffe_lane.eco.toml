# ----------------------------------------------------------------------
# ffe_lane.eco.toml: tile files of a metal-only ECO variant
# ----------------------------------------------------------------------

name   = "$config-eco"
design = "$build/eco/$eco/designs/$config.json"

# The netlist to prove against is the changed RTL's synthesis.
[files]
synth = "$build/eco/$eco/ffe_lane/synth/ffe_lane.v"
def   = "$build/eco/$eco/ffe_lane/final.def"
gds   = "$build/eco/$eco/ffe_lane/final.gds"

# Spare cells take the change, so every cell keeps its master and place,
# and the clock tree and the scan flops keep their pins.
[frozen]
start  = "$build/ffe_lane/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells that the base layers already hold"
