# ----------------------------------------------------------------------
# route.tcl: global and detailed routing, fill and checks
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/ffe_lane/corners.tcl

set ::clock_tree_built 1
open_stage_corners 7_cts $repair_corners $flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The router stops with an error on overflow, and writes the congestion
# report only then.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/8_route.congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
repair_setup_hold
global_route -congestion_report_file $build_dir/reports/8_route.congestion.rpt

estimate_parasitics -global_routing
report_stage 8_global_route 0
puts [format "8_global_route: hold wns %.1f ps" [worst_slack -min]]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/8_route.drc.rpt
set_thread_count $threads

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
puts "8_route: $violations router violations"

extract_parasitics -ext_model_file $rc_rules -for_timing
report_stage 8_route 0
puts [format "8_route: hold wns %.1f ps" [worst_slack -min]]

save_stage 8_route
