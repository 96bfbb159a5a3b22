# ----------------------------------------------------------------------
# timing_paths.tcl: worst setup path of every endpoint, split by kind
# ----------------------------------------------------------------------

# Opens one stage of one level at SS with the functional constraints and
# the built clock tree (propagated clocks, port budgets from the mean
# register arrival) and writes a line for the worst setup path of each
# endpoint: its start, slack, and the path split into clock-to-output
# and cell delay, wire delay, launch and capture clock arrival,
# reconvergence credit, setup and uncertainty. timing_breakdown.py groups
# the lines.
#
# Environment: PATHS_LEVEL (ffe_lane or ffe_array), PATHS_STAGE (a stage
# with a built tree), PATHS_OUT (the table), FLOW_BUILD (the level's
# build folder), PATHS_PARASITICS (placement or global_route).

foreach name {PATHS_LEVEL PATHS_STAGE PATHS_OUT} {
    if {![info exists ::env($name)]} { error "timing_paths: $name is not set" }
}
set level $::env(PATHS_LEVEL)
source flow/$level/settings.tcl
source flow/$level/corners.tcl
source flow/common/setup.tcl

if {$level eq "ffe_lane"} {
    open_stage_corners $::env(PATHS_STAGE) ss constraints/ffe_lane.func.sdc
} else {
    open_corners $::env(PATHS_STAGE) ss constraints/ffe_array.func.sdc
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set parasitics [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

set period [get_property [get_clocks core_clk] period]

# Port budgets count from the clock arrival at one reference register
# (the one nearest the mean), which an input's launch takes.
set reference [lindex [at_mean_arrival core_clk] 3]
if {$reference eq ""} { error "timing_paths: the constraints give no reference register" }
set ::reference_arrival [get_property $reference arrival_max_rise]

# Clock arrival at the clock pin of the instance that owns a pin, in ps
proc clock_arrival {pin} {
    set instance [$pin instance]
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate is_register_clock] || [get_property $candidate is_clock]} {
            set time [get_property $candidate arrival_max_rise]
            if {$time ne ""} { return $time }
        }
    }
    error "timing_paths: no clock arrival at the clock pin of [get_full_name $instance]"
}

# One path end: the path's points, an arc within one instance counting
# as cell delay and an arc between two as wire delay
proc path_line {end period} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set cell 0.0
    set wire 0.0
    set previous ""
    set previous_time 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$time - $previous_time}]
            if {[$pin is_top_level_port] || [$previous is_top_level_port]
                || [$pin instance] ne [$previous instance]} {
                set wire [expr {$wire + $delay}]
            } else {
                set cell [expr {$cell + $delay}]
            }
        }
        set previous $pin
        set previous_time $time
    }
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set target [expr {[$end target_clk_arrival] * 1e12}]
    set crpr [expr {[$end check_crpr] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]

    # A register start: launch clock at its clock pin, clock-to-output in
    # the cells. A port start: the reference register's clock, then the
    # input's delay.
    if {[$first is_top_level_port]} {
        set launch $::reference_arrival
        set input [expr {$start_arrival - $launch}]
    } else {
        set launch [clock_arrival $first]
        set input 0.0
        set cell [expr {$cell + $start_arrival - $launch}]
    }
    set capture [expr {$target - $period}]
    set check [expr {$target + $crpr - $required}]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name $first]
    format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" \
        $endpoint $startpoint [expr {[$end is_output_delay] ? "output" : [$end check_role]}] \
        [expr {$required - $arrival}] $cell $wire $input $launch $capture $crpr $margin \
        [expr {$check - $margin}] $arrival $required
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
set channel [open $::env(PATHS_OUT) w]
puts $channel "# generated-by: flow/reports/timing_paths.tcl level=$level stage=$::env(PATHS_STAGE) corner=SS parasitics=$parasitics period_ps=[format %.1f $period]"
puts $channel "endpoint\tstartpoint\tcheck\tslack_ps\tcell_ps\twire_ps\tinput_ps\tlaunch_ps\tcapture_ps\tcrpr_ps\tsetup_ps\tuncertainty_ps\tarrival_ps\trequired_ps"
set count 0
foreach end $ends {
    puts $channel [path_line $end $period]
    incr count
}
close $channel
puts "timing_paths: $count endpoints, worst [format %.1f [worst_slack -max]] ps, written to $::env(PATHS_OUT)"
