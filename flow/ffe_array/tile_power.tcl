# ----------------------------------------------------------------------
# tile_power.tcl: provisional tile power at TT on random inputs
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $threads
foreach file [kit_liberty TT] { read_liberty $file }
read_db $::env(TILE_DB)
source $wire_rc
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $tile_view_dir/ffe_lane.tt.spef

# Random inputs at every port stand in for the workload, whose activity
# the power check of sign-off will give.
report_power_profile -vectorless -cycles $power_cycles
with_output_to_variable text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> power]} {
    error "tile_power: no total in the power report"
}

file mkdir $build_dir/ir
set file [open $build_dir/ir/tile_power.rpt w]
puts $file $text
close $file
set file [open $build_dir/ir/tile_power.txt w]
puts $file $power
close $file
puts [format "tile_power: %.2f mW at TT on random inputs" [expr {$power * 1e3}]]
