# ----------------------------------------------------------------------
# check_sdc.tcl: hand-off SDC against the signed-off slacks
# ----------------------------------------------------------------------

package require json

set level     $::env(CHECK_LEVEL)
set mode      $::env(CHECK_MODE)
set corner    [string toupper $::env(CHECK_CORNER)]
set sdc       $::env(CHECK_SDC)
set tolerance $::env(CHECK_TOLERANCE)
set case      "$level $mode [string tolower $corner]"
if {![string is double -strict $tolerance]} { error "tolerance '$tolerance' is no number" }

proc fail {reason} {
    puts "FAIL $::case $reason"
    exit 1
}

# Warnings of the timer while reading, which would otherwise pass unseen.
# Fill and tap cells have no Liberty and become empty black boxes.
proc quiet {script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } message]
    set text [sta::redirect_string_end]
    if {$failed} { fail "[string trim $text] $message" }
    set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    set warnings [lsearch -all -inline -not -regexp $warnings {module (FILLER|TAPCELL|DECAP)\S* not found}]
    if {[llength $warnings]} { fail [join $warnings { | }] }
}

# ----------------------------------------------------------------------
# Signed-off slacks
# ----------------------------------------------------------------------

set report $::env(CHECK_REPORT)
if {![file readable $report]} { fail "no sign-off report $report" }
set file [open $report]
if {[catch { json::json2dict [read $file] } signoff]} { fail "unreadable sign-off report $report" }
close $file

set signed {}
foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $signoff figures $key]} { fail "no figure $key in $report" }
    set value [dict get $signoff figures $key]
    if {![string is double -strict $value]} { fail "figure $key is '$value'" }
    dict set signed $check [expr {$value * 1000.0}]
}

# ----------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------

# The file must stand alone for a timer without the sign-off helper.
if {![file readable $sdc]} { fail "no hand-off SDC $sdc" }
set file [open $sdc]
set text [read $file]
close $file
foreach pattern {{^\s*source\s.*$} at_mean_arrival mean_clock_arrival {\$outside}} {
    if {[regexp -line -- $pattern $text found]} { fail "'[string trim $found]' in $sdc" }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The kit's Liberty warns of timing groups on output pins, which sign-off
# passes over too.
suppress_msg 1212
source tests/flat/liberty.tcl
foreach file [corner_libraries $::env(FLOW_HOME)/platforms/asap7 $corner] {
    if {![file readable $file]} { fail "no Liberty $file" }
    read_liberty $file
}
if {$level eq "ffe_array"} {
    if {![file readable $::env(CHECK_TILE_LIB)]} { fail "no tile view $::env(CHECK_TILE_LIB)" }
    read_liberty $::env(CHECK_TILE_LIB)
}

foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
    if {![file readable $file]} { fail "no file $file" }
}
quiet {
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    read_spef $::env(CHECK_SPEF)
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

quiet { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Sign-off counts recovery, removal and clock gating checks into its
# figures.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set measured [dict create setup [worst_slack -max] hold [worst_slack -min]]

set verdict PASS
foreach check {setup hold} {
    set difference [expr {[dict get $measured $check] - [dict get $signed $check]}]
    puts [format "%-5s %10.3f ps, signed off %10.3f ps, difference %+.3f ps" $check \
        [dict get $measured $check] [dict get $signed $check] $difference]
    if {abs($difference) > $tolerance} { set verdict FAIL }
}
puts [format "%s %s setup %.1f ps (signed off %.1f) hold %.1f ps (signed off %.1f)" $verdict $case \
    [dict get $measured setup] [dict get $signed setup] [dict get $measured hold] [dict get $signed hold]]
if {$verdict ne "PASS"} { exit 1 }
