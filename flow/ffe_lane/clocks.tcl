# ----------------------------------------------------------------------
# clocks.tcl: clock tree figures of one mode at one corner
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/clock_report.tcl
source flow/ffe_lane/corners.tcl

set stage  $::env(CLOCK_STAGE)
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

set ::clock_tree_built 1
open_stage_corners $stage $corner constraints/ffe_lane.$mode.sdc
set_propagated_clock [all_clocks]

# Routed stages are extracted, placed ones estimated.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

file mkdir $build_dir/reports
report_clock_tree $build_dir/reports/$stage.clock_$mode.$corner.rpt clocks_${mode}_$corner
