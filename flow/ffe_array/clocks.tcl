# ----------------------------------------------------------------------
# clocks.tcl: clock figures of the top at one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl
source flow/common/clock_report.tcl

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

set ::clock_tree_built 1
open_corners 10_final $corner constraints/ffe_array.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Clock gates and tiles are no sinks of the top's tree, as sign-off
# counts them. The gates sit well ahead of their registers, and the tiles
# are set out below.
set sinks {}
foreach {pin value} [clock_sinks] {
    set cell [get_property [[get_pins $pin] instance] ref_name]
    if {![string match ICG* $cell] && $cell ne "ffe_lane"} { dict set sinks $pin $value }
}
set latencies [lmap {pin value} $sinks { lindex $value 0 }]
set slews     [lmap {pin value} $sinks { lindex $value 1 }]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set port_gap 0.0
set port_worst ""
set port_count 0
foreach pin [port_register_pins] {
    if {![dict exists $sinks $pin]} continue
    incr port_count
    set gap [expr {abs([lindex [dict get $sinks $pin] 0] - $mean)}]
    if {$gap > $port_gap} { set port_gap $gap; set port_worst $pin }
}

file mkdir $build_dir/reports
set report $build_dir/reports/10_final.clock_$mode.$corner.rpt
set file [open $report w]
puts $file "clocks        ${mode}_$corner"
puts $file "registers     [dict size $sinks]"
puts $file [format "latency_min   %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $file [format "latency_mean  %.1f" $mean]
puts $file [format "latency_max   %.1f" [tcl::mathfunc::max {*}$latencies]]
puts $file [format "slew_max      %.1f" [tcl::mathfunc::max {*}$slews]]
puts $file "port_regs     $port_count"
puts $file [format "port_gap      %.1f %s" $port_gap $port_worst]

# ----------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------

# The tile's registers see the clock at the pin arrival plus the tile's
# own insertion, set against the mean of the top's registers.
set insertion [tile_insertion $corner]
puts $file ""
puts $file [format "%-14s %9s %9s %9s" tile_pin arrival registers from_mean]
foreach lane {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_lane$lane/clk]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $file [format "%-14s %9.1f %9.1f %9.1f" u_lane$lane/clk $arrival [expr {$arrival + $insertion}] \
        [expr {$arrival + $insertion - $mean}]]
}
puts $file ""
close $file
report_clock_skew -digits 1 >> $report

puts [format "clocks_%s_%s: mean %.1f ps, port registers within %.1f ps, slew %.1f ps" $mode $corner \
    $mean $port_gap [tcl::mathfunc::max {*}$slews]]
