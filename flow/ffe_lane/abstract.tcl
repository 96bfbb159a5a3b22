# ----------------------------------------------------------------------
# abstract.tcl: abstract LEF of the routed tile
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl

set_thread_count $threads
read_db $build_dir/final.odb
file mkdir $build_dir/views

# Every occupied layer is closed but for the pins, so the top keeps its
# wires and straps off the tile.
write_abstract_lef -bloat_occupied_layers $build_dir/views/ffe_lane.lef

set pins {}
foreach bterm [[ord::get_db_block] getBTerms] { lappend pins [$bterm getName] }
puts "abstract: [llength $pins] pins, supplies [lsearch -all -inline -regexp $pins {^(VDD|VSS)$}]"
