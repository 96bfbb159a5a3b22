# ----------------------------------------------------------------------
# route.tcl: global and detailed routing on M2 to M7, fill
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl

# The SDC reads its port budgets from the built tree.
set ::clock_tree_built 1
open_corners 8_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_layer-$max_routing_layer \
    -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
set_dont_use $rvt_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $rvt_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 9_global_route 0

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1
set_thread_count $threads

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's own check after fill, counted from its report
set opens [wiring_opens]
detailed_route -check_only -output_drc $build_dir/reports/9_route_check.rpt
set file [open $build_dir/reports/9_route_check.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
report_wire_length -summary > $build_dir/reports/9_wire_length.rpt
puts "9_route: $markers router violations, $opens wiring faults"
save_stage 9_route {def}
