# ----------------------------------------------------------------------
# power.tcl: top workload power at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/views/workload_power.tcl

set corner    $::env(POWER_CORNER)
set activity  $::env(POWER_ACTIVITY)
set spef      $::env(POWER_SPEF)
set upper     [string toupper $corner]
set libraries [kit_liberty $upper]

# The tile's view must be of the same corner as the kit's cells.
set tile_view [dict get $tile_views $upper]
lassign [corner_nominal [concat $libraries [list $tile_view]]] supply temperature

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The tile's view times the tiles' pins and holds no power, so the
# tiles' own power comes from the tile's run at the same corner.
set ::clock_tree_built 1
set_thread_count $threads
foreach file $libraries { read_liberty $file }
read_liberty $tile_view
read_db $build_dir/10_final.odb
read_sdc constraints/ffe_array.func.sdc
source constraints/core_clock.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

lassign [annotate_workload $activity] pins missing
set groups [power_groups]
write_power_report $::env(POWER_DIR) $corner [list design ffe_array corner $corner period_ps $core_period \
    liberty [file tail [lindex $libraries 0]] supply_v $supply temperature_c $temperature \
    spef $spef activity $activity pins $pins unannotated [llength $missing]] $missing $groups

set total [expr {([lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3]) * 1e3}]
puts [format "%s: top cells %.3f mW at %s V, %d of %d pins annotated" $::env(POWER_LOG) $total $supply \
    [expr {$pins - [llength $missing]}] $pins]
if {[llength $missing]} {
    puts "FAIL [llength $missing] pins have no workload activity, first [lindex $missing 0]"
    exit 1
}
