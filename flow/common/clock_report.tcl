# ----------------------------------------------------------------------
# clock_report.tcl: skew, insertion delay and port register spread
# ----------------------------------------------------------------------

# A session holds one corner, so that the pin arrivals belong to it.
# Latency is the mean of a register's early and late arrival, which takes
# the derates out as sign-off does.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set sinks [get_full_name $pin] [list [expr {($early + $late) / 2.0}] \
            [get_property $pin slew_max_rise]]
    }
    return $sinks
}

# Clock pins of the registers that start or end a port path
proc port_register_pins {} {
    set cells [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] { dict set registers [get_full_name $cell] 1 }
    set pins {}
    foreach cell $cells {
        if {![dict exists $registers [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend pins [get_full_name $pin]
        }
    }
    lsort -unique $pins
}

proc report_clock_tree {file title} {
    set sinks [clock_sinks]
    if {![dict size $sinks]} { error "clock_report: no register has a clock arrival" }
    set latencies [lmap {pin value} $sinks { lindex $value 0 }]
    set slews     [lmap {pin value} $sinks { lindex $value 1 }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]

    set port_pins [port_register_pins]
    set port_gap 0.0
    set port_worst {}
    foreach pin $port_pins {
        if {![dict exists $sinks $pin]} continue
        set gap [expr {abs([lindex [dict get $sinks $pin] 0] - $mean)}]
        if {$gap > $port_gap} { set port_gap $gap; set port_worst $pin }
    }

    set channel [open $file w]
    puts $channel "clocks        $title"
    puts $channel "registers     [dict size $sinks]"
    puts $channel [format "latency_min   %.1f" $low]
    puts $channel [format "latency_mean  %.1f" $mean]
    puts $channel [format "latency_max   %.1f" $high]
    puts $channel [format "spread        %.1f" [expr {$high - $low}]]
    puts $channel [format "slew_max      %.1f" [tcl::mathfunc::max {*}$slews]]
    puts $channel "port_regs     [llength $port_pins]"
    puts $channel [format "port_gap      %.1f %s" $port_gap $port_worst]
    puts $channel ""
    close $channel
    with_output_to_variable skew { report_clock_skew -digits 1 }
    set channel [open $file a]
    puts $channel $skew
    close $channel
    puts [format "%s: latency %.1f to %.1f ps, mean %.1f, port registers within %.1f ps of it, slew %.1f ps" \
        $title $low $high $mean $port_gap [tcl::mathfunc::max {*}$slews]]
}
