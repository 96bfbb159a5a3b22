# ----------------------------------------------------------------------
# tile_budgets.tcl: what the top leaves the tile at each tile port
# ----------------------------------------------------------------------

# Times the top at one mode and corner with its tiles as timing views.
# BUDGET_OUT takes every tile port's latest arrival (inputs) or latest
# required time (outputs) against the mean clock arrival at that tile's
# registers, the tile's clk pin plus its insertion. The tile's input budget
# must cover the first, and its output budget may take the period less the
# second. BUDGET_EARLY_OUT takes every tile input's earliest arrival with
# the clock at that tile's clk pin.
#
# Environment: BUDGET_STAGE (a routed or placed stage of the top),
# BUDGET_SPEF (its extraction at the corner, or empty for the placement
# estimate), BUDGET_MODE (func or shift, default func), BUDGET_CORNER (ss
# or ff, default ss), BUDGET_OUT, BUDGET_EARLY_OUT, BUDGET_THREADS,
# FLOW_BUILD, TILE_VIEWS, TILE_CLOCKS.

if {![info exists ::env(BUDGET_STAGE)]} { error "tile_budgets: BUDGET_STAGE is not set" }
if {![info exists ::env(BUDGET_OUT)] && ![info exists ::env(BUDGET_EARLY_OUT)]} {
    error "tile_budgets: neither BUDGET_OUT nor BUDGET_EARLY_OUT is set"
}
set mode   [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "ss"}]
if {$mode ni {func shift} || $corner ni {ss ff}} {
    error "tile_budgets: no mode $mode or corner $corner"
}

source flow/ffe_array/settings.tcl
source flow/ffe_array/corners.tcl
source flow/common/setup.tcl

# Sessions that run side by side take a thread each.
if {[info exists ::env(BUDGET_THREADS)]} { set threads $::env(BUDGET_THREADS) }

# One corner a session, so that the views and the latencies are this
# corner's alone
set sdc constraints/ffe_array.$mode.sdc
open_corners $::env(BUDGET_STAGE) $corner $sdc

# The constraints are read again before the parasitics, so the top's input
# budgets count from a register picked on unextracted latencies. On the
# release 1.4 top that register's clock is 3 ps (FF) to 8 ps (SS) earlier
# than with the parasitics read first, which moves the sample and scan_in
# arrivals by as much, to the early side.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
    read_spef $::env(BUDGET_SPEF)
} else {
    estimate_parasitics -placement
}

set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]
set upper  [string toupper $corner]

proc worst {pin property} {
    set worst ""
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

proc earliest {pin} {
    set earliest ""
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
        if {$earliest eq "" || $value < $earliest} { set earliest $value }
    }
    return $earliest
}

# ----------------------------------------------------------------------
# Latest arrival and required time
# ----------------------------------------------------------------------

if {[info exists ::env(BUDGET_OUT)]} {
    set insertion [tile_insertion $corner]
    set channel [open $::env(BUDGET_OUT) w]
    puts $channel "# generated-by: flow/reports/tile_budgets.tcl stage=$::env(BUDGET_STAGE) corner=$upper period_ps=[format %.1f $period] tile_insertion_ps=$insertion"
    puts $channel "lane\tport\tdirection\ttime_ps"
    set count 0
    foreach lane {0 1 2 3 4 5 6 7} {
        set clock_pin [expr {[get_property [get_pins u_lane$lane/clk] arrival_max_rise] + $insertion}]
        foreach pin [get_pins u_lane$lane/*] {
            set port [get_property $pin lib_pin_name]
            if {$port in {clk scan_en} || [string match scan_* $port]} continue
            set arrival [worst $pin arrival_max]
            if {$arrival eq ""} continue
            if {[get_property $pin direction] eq "input"} {
                puts $channel [format "%d\t%s\tinput\t%.1f" $lane $port [expr {$arrival - $clock_pin}]]
            } else {
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF"} continue
                puts $channel [format "%d\t%s\toutput\t%.1f" $lane $port [expr {$arrival + $slack - $clock_pin}]]
            }
            incr count
        }
    }
    close $channel
    if {$count == 0} { error "tile_budgets: no tile port was timed" }
    puts "tile_budgets: $count tile ports written to $::env(BUDGET_OUT)"
}

# ----------------------------------------------------------------------
# Earliest arrival
# ----------------------------------------------------------------------

# The top's hold check at a tile pin takes the late clock at the tile's
# clk pin, less the reconvergence credit of the path. A path from a top
# input port counts from the reference pin of the top's constraints and
# gets no credit. The last column is the earliest data arrival against
# that clock over the pin's hold paths. It is what flat timing leaves the
# tile, which the earliest arrival against the early clock overstates.
proc checked_arrival {pin early late} {
    set checked ""
    foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 8 \
                          -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set clock   [sta::time_sta_ui [$path_end target_clk_arrival]]
        set credit  [expr {-[sta::time_sta_ui [$path_end check_crpr]]}]
        if {abs($clock - $late) > 0.01 || $credit < -0.01 || $credit > $late - $early + 0.01} {
            error "tile_budgets: [get_full_name $pin] is checked against a clock of $clock ps less $credit ps, outside $early to $late ps"
        }
        set value [expr {$arrival - $clock + $credit}]
        if {$checked eq "" || $value < $checked} { set checked $value }
    }
    return $checked
}

# An input with no arrival (scan_en, held by case analysis in both modes)
# is written with a dash, so that the check can tell it from a lost pin.
if {[info exists ::env(BUDGET_EARLY_OUT)]} {
    set channel [open $::env(BUDGET_EARLY_OUT) w]
    puts $channel "# generated-by: flow/reports/tile_budgets.tcl stage=$::env(BUDGET_STAGE) mode=$mode corner=$upper clock=[get_name $clock] spef=[expr {[info exists ::env(BUDGET_SPEF)] ? $::env(BUDGET_SPEF) : {}}]"
    puts $channel "lane\tport\tarrival_ps\tclock_early_ps\tclock_late_ps\tchecked_ps"
    set count 0
    foreach lane {0 1 2 3 4 5 6 7} {
        set clock_pin [get_pins u_lane$lane/clk]
        set early [get_property $clock_pin arrival_min_rise]
        set late  [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "tile_budgets: no clock arrival at u_lane$lane/clk"
        }
        foreach pin [get_pins u_lane$lane/* -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk"} continue
            set arrival [earliest $pin]
            set checked [checked_arrival $pin $early $late]
            puts $channel [join [list $lane $port \
                [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] \
                [format %.3f $early] [format %.3f $late] \
                [expr {$checked eq "" ? "-" : [format %.3f $checked]}]] \t]
            incr count
        }
    }
    close $channel
    if {$count == 0} { error "tile_budgets: no tile input was found" }
    puts "tile_budgets: $count tile inputs at $mode $upper written to $::env(BUDGET_EARLY_OUT)"
}
