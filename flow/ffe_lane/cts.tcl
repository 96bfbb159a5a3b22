# ----------------------------------------------------------------------
# cts.tcl: clock tree, repair at SS and FF, legal placement
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/ffe_lane/corners.tcl
source flow/common/spares.tcl

open_stage_corners 6_detail_place $repair_corners $flow_sdc

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tree_limits $clock_max_skew ""]
detailed_placement
puts "7_cts: [protect_spare_flops] spare flops kept from repair"

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once
# the tree does, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_setup_hold

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_stage 7_cts
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build_dir/reports/7_cts.rpt
puts [format "7_cts: hold wns %.1f ps" [worst_slack -min]]

save_stage 7_cts
