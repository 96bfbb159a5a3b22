# ----------------------------------------------------------------------
# views.tcl: timing view of the array at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
set views  $build_dir/views

# A session of its own for each corner, because with several corners
# loaded every view takes the slow clock-to-output.
set ::clock_tree_built 1
open_corners 10_final [list $corner] $views/sdc/ffe_array.flow.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ffe_array_$corner -cell_name ffe_array $views/ffe_array.$corner.lib
puts [format "views_%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
