# ----------------------------------------------------------------------
# timing.tcl: placed timing of the top at SS, one mode a run
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl

set mode $::env(TIMING_MODE)
set flow_sdc constraints/ffe_array.$mode.sdc
open_stage 7_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Spine utilization
# ----------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
# Taps and end caps count, as they take row space.
set cell_area 0.0
set cells 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![string match CORE* [$master getType]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

file mkdir $build_dir/reports
set report $build_dir/reports/timing_$mode.rpt
set file [open $report w]
puts $file "mode         $mode"
puts $file "corner       SS 0.63 V 100 C, placement parasitics, ideal clocks"
puts $file [format "spine_cells  %d" $cells]
puts $file [format "spine_area   %.1f um2 of %.1f um2 of rows, %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $file [format "wns_ps       %.1f" [worst_slack -max]]
puts $file [format "tns_ps       %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps  %.1f" [worst_slack -min]]
if {$tile_libs eq ""} {
    puts $file "note         ffe_lane has no timing view yet, so paths to and from the tiles are not timed"
}
close $file

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose >> $report

puts [format "timing: %s wns %.1f ps, tns %.1f ps, spine %.1f%% full" $mode \
    [worst_slack -max] [total_negative_slack -max] [expr {100 * $cell_area / $row_area}]]
