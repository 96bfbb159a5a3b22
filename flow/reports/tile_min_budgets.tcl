# ----------------------------------------------------------------------
# tile_min_budgets.tcl: the tile's port budgets by port
# ----------------------------------------------------------------------

# Reads a tile SDC of one mode on the routed tile at one corner, as the
# tile's sign-off reads it, and writes each input port's minimum input
# delay with the early clock arrival of the register it counts from, and
# each port's maximum input or output delay.
#
# Environment: BUDGET_MODE (func or shift), BUDGET_CORNER (ss or ff),
# BUDGET_SPEF (the tile's extraction at the corner), BUDGET_TILE_SDC
# (default constraints/ffe_lane.<mode>.sdc), BUDGET_TILE_OUT,
# BUDGET_THREADS, FLOW_BUILD.

foreach name {BUDGET_MODE BUDGET_CORNER BUDGET_SPEF BUDGET_TILE_OUT} {
    if {![info exists ::env($name)]} { error "tile_min_budgets: $name is not set" }
}
set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set sdc    [expr {[info exists ::env(BUDGET_TILE_SDC)] ? $::env(BUDGET_TILE_SDC) : "constraints/ffe_lane.$mode.sdc"}]

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/ffe_lane/corners.tcl

# Sessions that run side by side take a thread each.
if {[info exists ::env(BUDGET_THREADS)]} { set threads $::env(BUDGET_THREADS) }

# One corner a session
set_thread_count $threads
read_db $build_dir/final.odb
foreach file [corner_liberty $corner] { read_liberty $file }
read_spef $::env(BUDGET_SPEF)

# ----------------------------------------------------------------------
# Port delays as the constraints set them
# ----------------------------------------------------------------------

# Every set_input_delay and set_output_delay of the constraints passes
# through here on its way to the timer, which has no command that reads a
# port's delay back. The last delay of a side stands, unless -add_delay
# keeps the earlier ones.
namespace eval ::budget { variable minimum {}; variable maximum {} }
rename set_input_delay  ::budget::set_input_delay
rename set_output_delay ::budget::set_output_delay

proc ::budget::record {command arguments} {
    set sides {}
    set reference ""
    set add 0
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -min           { lappend sides min }
            -max           { lappend sides max }
            -add_delay     { set add 1 }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -clock         { incr index }
            -rise - -fall - -clock_fall - -source_latency_included - -network_latency_included {}
            default        { lappend values $word }
        }
    }
    if {[llength $values] != 2} { error "tile_min_budgets: cannot read $command $arguments" }
    lassign $values delay objects
    if {![string is double -strict $delay]} { error "tile_min_budgets: delay '$delay' is no number" }
    if {[llength $sides] == 0} { set sides {min max} }

    # Minimum delays of inputs only, each with its reference register
    foreach side $sides {
        if {$side eq "min" && $command eq "set_output_delay"} continue
        set store  [expr {$side eq "min" ? "::budget::minimum" : "::budget::maximum"}]
        set entry  [expr {$side eq "min" ? [list $delay $reference] : $delay}]
        foreach port [get_ports $objects] {
            set name [get_full_name $port]
            if {$add && [dict exists [set $store] $name]} {
                dict lappend $store $name $entry
            } else {
                dict set $store $name [list $entry]
            }
        }
    }
}

proc set_input_delay {args} {
    ::budget::record set_input_delay $args
    uplevel 1 [list ::budget::set_input_delay {*}$args]
}

proc set_output_delay {args} {
    ::budget::record set_output_delay $args
    uplevel 1 [list ::budget::set_output_delay {*}$args]
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------

# The timer adds the reference register's early clock arrival to a -min
# input delay, so a port may arrive no earlier than the sum after the
# edge at the tile's clk pin. A -max delay counts from the mean clock at
# the tile's registers and is written as set.
proc maximum {name} {
    if {![dict exists $::budget::maximum $name]} { return - }
    format %.3f [tcl::mathfunc::max {*}[dict get $::budget::maximum $name]]
}

set channel [open $::env(BUDGET_TILE_OUT) w]
puts $channel "# generated-by: flow/reports/tile_min_budgets.tcl sdc=$sdc mode=$mode corner=[string toupper $corner]"
puts $channel "port\tbudget_ps\treference_early_ps\treference\tdirection\tmaximum_ps"
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {![dict exists $::budget::minimum $name]} {
        puts $channel "$name\t-\t-\t-\tinput\t[maximum $name]"
        continue
    }
    set earliest ""
    foreach entry [dict get $::budget::minimum $name] {
        lassign $entry delay reference
        set early 0.0
        set label -
        if {$reference ne ""} {
            set early [get_property $reference arrival_min_rise]
            set label [get_full_name $reference]
            if {![string is double -strict $early]} { error "tile_min_budgets: no clock arrival at $label" }
        }
        if {$earliest eq "" || $delay + $early < [lindex $earliest 0] + [lindex $earliest 1]} {
            set earliest [list $delay $early $label]
        }
    }
    lassign $earliest delay early label
    puts $channel [format "%s\t%.3f\t%.3f\t%s\tinput\t%s" $name $delay $early $label [maximum $name]]
    incr count
}

# Outputs, maximum only
foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $channel "$name\t-\t-\t-\toutput\t[maximum $name]"
}
close $channel
if {$count == 0} { error "tile_min_budgets: no input port of $sdc has a minimum delay" }
puts "tile_min_budgets: $count input budgets of $sdc at $mode [string toupper $corner] written to $::env(BUDGET_TILE_OUT)"
