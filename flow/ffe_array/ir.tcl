# ----------------------------------------------------------------------
# ir.tcl: static drop of the top from the bumps to the tile pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl

set ::clock_tree_built 1
open_corners 10_final tt
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
file mkdir $build_dir/ir

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Random inputs at every port stand in for the workload until sign-off's
# power check gives its activity. Each tile draws the power of its own
# random run at its M7 pins.
report_power_profile -vectorless -cycles $power_cycles
report_power > $build_dir/ir/power.rpt
set file [open $build_dir/ir/tile_power.txt]
set tile_power [string trim [read $file]]
close $file
foreach lane {0 1 2 3 4 5 6 7} {
    set_pdnsim_inst_power -inst u_lane$lane -power $tile_power -corner tt
}
with_output_to_variable text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> top_power]} {
    error "ir: no total in the power report"
}
set total_power [expr {$top_power + 8 * $tile_power}]

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The feed points of the bump map, as sources the width of the M9 strap
set file [open $build_dir/bumps/power_sources.toml]
set net ""
set sources {VDD {} VSS {}}
foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(\w+)} $line -> net]} continue
    if {[regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} { dict lappend sources $net [list $x $y] }
}
close $file

# ----------------------------------------------------------------------
# Grid and drop
# ----------------------------------------------------------------------

set report [open $build_dir/ir/ir.rpt w]
puts $report [format "power        %.2f mW at TT, top %.2f mW and 8 tiles of %.2f mW, random inputs" \
    [expr {$total_power * 1e3}] [expr {$top_power * 1e3}] [expr {$tile_power * 1e3}]]
set worst 0.0
foreach {net volts} [list VDD $supply_voltage VSS 0.0] {
    if {![llength [dict get $sources $net]]} { error "ir: no feed points for $net" }
    set vsrc $build_dir/ir/$net.vsrc
    set file [open $vsrc w]
    foreach point [dict get $sources $net] {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $m9_width $volts]
    }
    close $file

    check_power_grid -net $net
    with_output_to_variable text {
        analyze_power_grid -net $net -corner tt -vsrc $vsrc \
            -voltage_file $build_dir/ir/$net.voltage.csv
    }
    puts $report $text
    if {![regexp {Worstcase IR drop:\s+([-0-9.e]+)\s*V} $text -> drop]} {
        error "ir: no worst drop in the report of $net"
    }
    set percent [expr {100.0 * abs($drop) / $supply_voltage}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%-12s %.2f mV, %.3f%% of %.2f V, %.3f%% at 1.25 times the power" $net \
        [expr {abs($drop) * 1e3}] $percent $supply_voltage [expr {1.25 * $percent}]]
    puts [format "ir: %s %.2f mV, %.3f%%" $net [expr {abs($drop) * 1e3}] $percent]
}
close $report
puts [format "ir: worst %.3f%% at %.1f mW, %.3f%% at 1.25 times" $worst [expr {$total_power * 1e3}] [expr {1.25 * $worst}]]
