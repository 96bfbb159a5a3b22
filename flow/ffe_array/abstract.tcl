# ----------------------------------------------------------------------
# abstract.tcl: abstract LEF of the routed array
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $build_dir/10_final.odb
file mkdir $build_dir/views

# Every occupied layer is closed but for the pins, so the chip keeps its
# wires off the array.
write_abstract_lef -bloat_occupied_layers $build_dir/views/ffe_array.lef

set pins [llength [[ord::get_db_block] getBTerms]]
puts "abstract: $pins pins"
