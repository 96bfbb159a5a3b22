# ----------------------------------------------------------------------
# timing_check.tcl: timing after an ECO, one mode and corner
# ----------------------------------------------------------------------

set level  $::env(ECO_LEVEL)
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set log    $::env(ECO_LOG)

source flow/$level/settings.tcl
source flow/eco/timing_open.tcl

open_extracted $level $::env(ECO_IN) $::env(ECO_SPEF) $mode $corner

# Setup is judged at the slow corner and hold at the others.
set delay  [expr {$corner eq "ss" ? "max" : "min"}]

# A session or check may name hold at SS, where the tile's input-port
# paths lose the most to the larger skew. Its rows are kept apart.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) ne ""} {
    set delay [expr {$::env(ECO_CHECK) eq "setup" ? "max" : "min"}]
}
set view [expr {$delay eq "min" && $corner eq "ss" ? "ss_hold" : $corner}]
set check  [expr {$delay eq "max" ? "setup" : "hold"}]
set margin [expr {$delay eq "max" ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
set worst  [worst_slack -$delay]

# ----------------------------------------------------------------------
# Endpoints that the ECO sessions listed
# ----------------------------------------------------------------------

# An endpoint under the margin passes only where an ECO session of this
# mode and corner found it on a held net and it lost no more than the
# tolerance, which covers the coupling of re-routed neighbours.
set tolerance 0.5
set listed [dict create]
set rows {}
foreach file $::env(ECO_ENDPOINTS_FILES) {
    set channel [open $file]
    foreach line [split [string trimright [read $channel] \n] \n] {
        lassign [split $line \t] row_mode row_corner name before action
        if {$row_mode ne $mode || $row_corner ne $view} continue
        dict set listed $name [list $before $action]
        set after [endpoint_slack $delay $name]
        if {$after ne ""} { set after [format %.2f $after] } else { set after untimed }
        lappend rows [format "%-6s %-3s %-60s %8.2f %8s  %s" $mode $view $name $before $after $action]
    }
    close $channel
}

set misses {}
set left {}
dict for {name slack} [endpoints_under $delay $margin] {
    set known [expr {[dict exists $listed $name] ? [dict get $listed $name] : {}}]
    if {[lindex $known 1] eq "held" && $slack >= [lindex $known 0] - $tolerance} {
        lappend left [format "%s %.2f ps (held, %.2f before)" $name $slack [lindex $known 0]]
    } else {
        lappend misses [format "%s %.2f ps" $name $slack]
    }
}

set channel [open $::env(ECO_RESULT) w]
puts $channel [format "%-6s %-3s %-60s %8s %8s  %s" mode corner endpoint before after action]
foreach row $rows { puts $channel $row }
puts $channel [format "worst %s %.2f ps, margin %s ps, %d held endpoints under it, %d misses" \
    $check $worst $margin [llength $left] [llength $misses]]
foreach line $left { puts $channel "left   $line" }
foreach line $misses { puts $channel "miss   $line" }
report_checks -path_delay $delay -group_path_count 3 -digits 2 >> $::env(ECO_RESULT)
close $channel

set summary [format "%s %s at %s worst %.2f ps, margin %s ps, %d held under it" $check $mode \
    [string toupper $view] $worst $margin [llength $left]]
if {[llength $misses]} {
    puts "$log: FAIL $summary, [llength $misses] misses, first [lindex $misses 0]"
    exit 1
}
puts "$log: PASS $summary"
