# ----------------------------------------------------------------------
# power.tcl: tile workload power at one corner
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/ffe_lane/corners.tcl
source flow/views/workload_power.tcl

set corner    $::env(POWER_CORNER)
set activity  $::env(POWER_ACTIVITY)
set spef      $::env(POWER_SPEF)
set libraries [corner_liberty $corner]
lassign [corner_nominal $libraries] supply temperature

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set_thread_count $threads
foreach file $libraries { read_liberty $file }
read_db $build_dir/final.odb
read_sdc constraints/ffe_lane.func.sdc
source constraints/core_clock.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

lassign [annotate_workload $activity] pins missing
set groups [power_groups]
write_power_report $::env(POWER_DIR) $corner [list design ffe_lane corner $corner period_ps $core_period \
    liberty [file tail [lindex $libraries 0]] supply_v $supply temperature_c $temperature \
    spef $spef activity $activity pins $pins unannotated [llength $missing]] $missing $groups

set total [expr {[lindex [dict get $groups Total] 3] * 1e3}]
puts [format "%s: %.3f mW at %s V, %d of %d pins annotated" $::env(POWER_LOG) $total $supply \
    [expr {$pins - [llength $missing]}] $pins]
if {[llength $missing]} {
    puts "FAIL [llength $missing] pins have no workload activity, first [lindex $missing 0]"
    exit 1
}
