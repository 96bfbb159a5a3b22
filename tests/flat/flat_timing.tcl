# ----------------------------------------------------------------------
# flat_timing.tcl: top and tiles timed flat, one corner
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set checks   $::env(FLAT_CHECKS)
set clocks   $::env(FLAT_CLOCKS)
set report   $::env(FLAT_REPORT)
set sdc      constraints/ffe_array.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }
set title    "flat_timing: $mode $corner"

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC's port budgets count from the mean arrival of the built tree.
# A placed netlist has no tree yet, so its clocks stay ideal.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
source constraints/core_clock.sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

set tile_registers {}
set top_registers  {}
foreach cell [all_registers -cells] {
    if {[string match u_lane*/* [get_full_name $cell]]} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends   [concat $top_registers [all_outputs]]

proc group_slack {delay from to} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1] {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $worst
}

set groups [list \
    "spine to tile" $top_registers  $tile_registers \
    "tile to spine" $tile_registers $top_registers \
    "port to tile"  [all_inputs]    $tile_registers \
    "tile to port"  $tile_registers [all_outputs] \
    "inside tiles"  $tile_registers $tile_registers \
    "top only"      $top_starts     $top_ends]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

file mkdir [file dirname $report]
set file [open $report w]
puts $file "mode          $mode"
puts $file "corner        $corner"
puts $file "clocks        $clocks"
puts $file "constraints   $sdc"
puts $file "core period   $core_period ps"
puts $file "top           $top_netlist"
puts $file "              $top_spef"
puts $file "tile          $tile_netlist"
foreach lane $lanes spef $tile_spefs { puts $file [format "%-13s %s" $lane $spef] }
puts $file [format "unannotated   %d excused (tie cells, unloaded outputs), %d missing" $excused [llength $missing]]
puts $file ""

# Setup +20 ps at SS and hold 10 ps at FF, as at each level
set margins [dict create setup 20.0 hold 10.0]
if {[info exists ::env(FLAT_MARGINS)]} { set margins $::env(FLAT_MARGINS) }

set summary {}
foreach check {setup hold} delay {max min} {
    set wns [expr {min(0.0, [worst_slack -$delay])}]
    set tns [total_negative_slack -$delay]
    set worst [worst_slack -$delay]
    puts $file [format "%-5s  worst %8.1f ps  wns %8.1f ps  tns %10.1f ps" $check $worst $wns $tns]
    foreach {name from to} $groups {
        set found [group_slack $delay $from $to]
        if {![llength $found]} {
            puts $file [format "       %-14s no path" $name]
            continue
        }
        lassign $found slack start end
        puts $file [format "       %-14s %8.1f ps  %s -> %s" $name $slack $start $end]
    }
    if {$check in $checks} {
        lappend summary [format "%s %.1f ps" $check $worst]
        set margin [dict get $margins $check]
        if {$worst < $margin} {
            fail "$check worst [format %.1f $worst] ps under the $margin ps margin in $mode at $corner"
        }
    }
}
puts $file ""
close $file

# Worst paths, boundary crossings first
foreach check {setup hold} delay {max min} {
    if {$check ni $checks} continue
    foreach {name from to} $groups {
        if {$name ni {"spine to tile" "tile to spine"}} continue
        with_output_to_variable text {
            report_checks -path_delay $delay -from $from -to $to -group_path_count 1 \
                -fields {slew capacitance fanout} -digits 1
        }
        set file [open $report a]
        puts $file "==== $check, $name ===="
        puts $file $text
        close $file
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 3 -digits 1
    }
    set file [open $report a]
    puts $file "==== $check, worst ===="
    puts $file $text
    close $file
}

# Verdict
if {[llength $failures]} {
    puts "$title FAIL, [join $summary {, }]"
    exit 1
}
puts "$title [join $summary {, }], PASS"
