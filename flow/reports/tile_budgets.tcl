# ----------------------------------------------------------------------
# tile_budgets.tcl: what the top leaves the tile at each tile port
# ----------------------------------------------------------------------

# Times the top at SS with its tiles as timing views, and for every tile
# port of every lane measures its time against the mean clock arrival at
# that tile's registers (the tile's clk pin plus its insertion): an input
# port's latest arrival, and an output port's latest required time. The
# tile's input budget must cover the first, and its output budget may take
# the period less the second.
#
# Environment: BUDGET_STAGE (a routed or placed stage of the top),
# BUDGET_SPEF (its extraction at SS, or empty for the placement estimate),
# BUDGET_OUT (the table), FLOW_BUILD, TILE_VIEWS, TILE_CLOCKS.

foreach name {BUDGET_STAGE BUDGET_OUT} {
    if {![info exists ::env($name)]} { error "tile_budgets: $name is not set" }
}
source flow/ffe_array/settings.tcl
source flow/ffe_array/corners.tcl
source flow/common/setup.tcl

open_corners $::env(BUDGET_STAGE) ss constraints/ffe_array.func.sdc
set ::clock_tree_built 1
read_sdc constraints/ffe_array.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
    read_spef $::env(BUDGET_SPEF)
} else {
    estimate_parasitics -placement
}

set period [get_property [get_clocks core_clk] period]
set insertion [tile_insertion ss]

proc worst {pin property} {
    set worst ""
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

set channel [open $::env(BUDGET_OUT) w]
puts $channel "# generated-by: flow/reports/tile_budgets.tcl stage=$::env(BUDGET_STAGE) corner=SS period_ps=[format %.1f $period] tile_insertion_ps=$insertion"
puts $channel "lane\tport\tdirection\ttime_ps"
set count 0
foreach lane {0 1 2 3 4 5 6 7} {
    set clock [expr {[get_property [get_pins u_lane$lane/clk] arrival_max_rise] + $insertion}]
    foreach pin [get_pins u_lane$lane/*] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk scan_en} || [string match scan_* $port]} continue
        set arrival [worst $pin arrival_max]
        if {$arrival eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            puts $channel [format "%d\t%s\tinput\t%.1f" $lane $port [expr {$arrival - $clock}]]
        } else {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            puts $channel [format "%d\t%s\toutput\t%.1f" $lane $port [expr {$arrival + $slack - $clock}]]
        }
        incr count
    }
}
close $channel
if {$count == 0} { error "tile_budgets: no tile port was timed" }
puts "tile_budgets: $count tile ports written to $::env(BUDGET_OUT)"
