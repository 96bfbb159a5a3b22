# ----------------------------------------------------------------------
# handoff_sdc.tcl: self-contained constraints of one mode and corner
# ----------------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set log    $::env(HANDOFF_LOG)

source flow/$level/settings.tcl
source flow/$level/corners.tcl

# ----------------------------------------------------------------------
# Layout, libraries and parasitics of the corner
# ----------------------------------------------------------------------

# One corner a session, as sign-off times them, so that the arrivals
# below are this corner's alone.
set_thread_count $threads
if {$level eq "ffe_array"} {
    set libraries [kit_liberty [string toupper $corner]]
    lappend libraries [dict get $tile_views [string toupper $corner]]
} else {
    set libraries [corner_liberty $corner]
}
foreach file $libraries { read_liberty $file }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------

# The mode's own SDC picks the register nearest the mean clock arrival
# through the sign-off helper, as it does at sign-off.
set source_sdc constraints/$level.$mode.sdc
set ::clock_tree_built 1
source $source_sdc
source constraints/core_clock.sdc

if {[lindex $outside 2] ne "-reference_pin"} {
    error "$log: no reference pin found, the helper gave {$outside}"
}
set clock_name [lindex $outside 1]
set reference  [lindex $outside 3]
set late       [get_property $reference arrival_max_rise]
set early      [get_property $reference arrival_min_rise]
set mean       [mean_clock_arrival $clock_name]
if {$late eq "" || $early eq ""} {
    error "$log: no clock arrival at [get_full_name $reference]"
}
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# ----------------------------------------------------------------------
# Constraints with the arrival as numbers
# ----------------------------------------------------------------------

# The timer takes the reference pin's late arrival for -max and its early
# one for -min, on inputs and outputs alike. An input delay then grows by
# that arrival and an output delay shrinks by it.
proc delay_value {command side budget} {
    set arrival [expr {$side eq "max" ? $::late : $::early}]
    set sign    [expr {$command eq "set_input_delay" ? 1 : -1}]
    format %8.3f [expr {$budget + $sign * $arrival}]
}

set file [open $source_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file

set upper [string toupper $corner]
set text [list \
    "# ----------------------------------------------------------------------" \
    "# [file tail $::env(HANDOFF_SDC)]: hand-off constraints, $mode mode, $upper" \
    "# ----------------------------------------------------------------------" \
    "" \
    "# Written by flow/views/handoff_sdc.tcl from $source_sdc" \
    "# with the layout's $upper timing, and valid at $upper alone, for a" \
    "# core clock period of $core_period ps."]

# The source's own banner gives way to the one above.
if {[string match "# ---*" [lindex $lines 0]] && [string match "# ---*" [lindex $lines 2]]} {
    set lines [lrange $lines 3 end]
}

set units_written 0
set replaced 0
set held_at_flops 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*source\s+.*core_clock\.sdc\]\s*$} $line]} continue
    regsub -all {\$core_period\y} $line $core_period line

    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+\S+\]\s*$} $line]} {
        lappend text \
            "# Port delays count from the clock at [get_full_name $reference]," \
            [format "# the register nearest the mean arrival of %s at %s (%.1f ps). Its" $clock_name $upper $mean] \
            [format "# clock arrives %.3f ps late and %.3f ps early, which the input" $late $early] \
            "# delays below add and the output delays take off."
        continue
    }

    # A timer that reads a clock gate's test enable held at 1 may pass no
    # clock edge through the gate, and leave the gate's registers untimed.
    # The shift mode's scan_en is therefore held at the scan flops' own
    # enables, which is the same case for every register.
    if {[regexp {^(\s*)set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line -> indent]} {
        lappend text \
            "${indent}# scan_en held at the scan flops, so that the clock gates' test" \
            "${indent}# enables stay free and every gated register is timed" \
            "${indent}set_case_analysis 1 \[get_pins -of_objects \[get_cells * -filter \"ref_name =~ SDFH*\"\] -filter \"name == SE\"\]" \
            "" \
            "${indent}# scan_en does not change in this mode, so nothing that reaches a" \
            "${indent}# gate's test enable is timed, as with scan_en held at the port" \
            "${indent}set_false_path -through \[get_pins -of_objects \[get_cells * -filter \"ref_name =~ ICG*\"\] -filter \"name == SE\"\]"
        incr held_at_flops
        continue
    }

    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$outside\s+-(max|min)\s+(\S+)(\s.*)$} \
             $line -> indent command gap side budget rest]} {
        if {![string is double -strict $budget]} { error "$log: delay '$budget' is no number in: $line" }
        lappend text "$indent$command$gap-clock $clock_name -$side [delay_value $command $side $budget]$rest"
        incr replaced
        continue
    }

    lappend text $line
    if {!$units_written && [string match "# Times in ps*" $line]} {
        lappend text "set_units -time ps -capacitance fF"
        set units_written 1
    }
}

if {!$units_written} { error "$log: no units comment in $source_sdc" }
if {$mode eq "shift" && !$held_at_flops} { error "$log: no scan_en case analysis in $source_sdc" }
if {!$replaced} { error "$log: no port delay of $source_sdc counts from the mean arrival" }
set leftover [lsearch -all -inline -regexp $text {at_mean_arrival|mean_clock_arrival|\$outside|signoff/sdc\.tcl|core_clock\.sdc|\$core_period}]
if {[llength $leftover]} { error "$log: helper calls left in the output: [join $leftover { | }]" }

set file [open $::env(HANDOFF_SDC) w]
puts $file [join $text \n]
close $file

puts [format "%s: %d port delays from %s, late %.3f ps, early %.3f ps, setup %.1f ps, hold %.1f ps" \
    $log $replaced [get_full_name $reference] $late $early $setup_slack $hold_slack]
