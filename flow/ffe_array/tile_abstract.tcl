# ----------------------------------------------------------------------
# tile_abstract.tcl: lane tile abstract from its placed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $::env(TILE_DB)

# Every layer the tile occupies is closed to the top but for its pins, so
# top wires and spine straps keep off the tile.
file mkdir [file dirname $tile_lef]
write_abstract_lef -bloat_occupied_layers $tile_lef
puts "tile_abstract: $tile_lef from $::env(TILE_DB)"
