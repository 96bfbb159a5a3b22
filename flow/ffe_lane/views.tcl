# ----------------------------------------------------------------------
# views.tcl: timing view and parasitics of one corner
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/ffe_lane/corners.tcl

set corner $::env(VIEW_CORNER)
set views  $build_dir/views

# A session of its own for each corner, because with several corners
# loaded every view takes the slow clock-to-output.
set ::clock_tree_built 1
set_thread_count $threads
read_db $build_dir/final.odb
foreach file [corner_liberty $corner] { read_liberty $file }

# Constraints without the spine driver
read_sdc $views/sdc/ffe_lane.flow.sdc
set_propagated_clock [all_clocks]

# The model is timed on the hand-off SPEF, so that the top and a chip
# team see the parasitics that sign-off extracts. The layout tool's own
# extraction holds 10 to 12% more wire capacitance.
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ffe_lane_$corner -cell_name ffe_lane $views/ffe_lane.$corner.lib
puts [format "views_%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
