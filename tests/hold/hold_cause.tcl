# ----------------------------------------------------------------------
# hold_cause.tcl: hold buffers of one level and their paths
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(HOLD_LEVEL)
set mode     $::env(HOLD_MODE)
set corner   $::env(HOLD_CORNER)
set netlist  $::env(HOLD_NETLIST)
set spef     $::env(HOLD_SPEF)
set liberty  $::env(HOLD_LIBERTY)
set names    $::env(HOLD_NAMES)
set out      $::env(HOLD_OUT)
set sdc      $::env(HOLD_CONSTRAINTS)/$level.$mode.sdc
set title    "hold_cause: $level $mode [string toupper $corner]"

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "$::title FAIL, not run"
        exit 1
    }
}

foreach file [list $sdc $netlist $spef {*}$liberty] {
    if {![file exists $file] || [file size $file] == 0} { fail "missing input $file" }
}
stop_on_failures

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

source tests/flat/liberty.tcl
foreach file [corner_libraries $platform [string toupper $corner]] { read_liberty $file }
foreach file $liberty { read_liberty $file }
read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# Buffers by name
set buffers {}
foreach cell [get_cells *] {
    if {![regexp $names [get_name $cell]]} continue
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![string match BUF* [get_property $cell ref_name]] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "[get_name $cell] matches the hold buffer names but is a [get_property $cell ref_name]"
        continue
    }
    lappend buffers $cell
}
if {![llength $buffers]} { fail "no cell of $netlist matches the hold buffer names $names" }
stop_on_failures

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $spef

# Tie cells and outputs that drive nothing have no wire, so they are the
# only drivers that may stay without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ni {"" NULL}} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] && [llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}
stop_on_failures

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Timers that see a clock gate's test enable held at 1 pass no rising
# clock edge through the gate, which leaves every gated register untimed
# in shift mode. As in the hand-off SDC, scan_en is therefore held at the
# scan flops' own enables, and nothing that reaches a gate's test enable
# is timed.
if {$mode eq "shift"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set folder [file normalize [file dirname $sdc]]
    set text [string map [list {[file dirname [info script]]} "{$folder}"] $text]
    set held "set_case_analysis 1 \[get_pins -of_objects \[get_cells * -filter \"ref_name =~ SDFH*\"\] -filter \"name == SE\"\]\n"
    append held "set_false_path -through \[get_pins -of_objects \[get_cells * -filter \"ref_name =~ ICG*\"\] -filter \"name == SE\"\]"
    if {![regsub -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $text $held text]} {
        fail "no scan_en case analysis in $sdc"
    }
    stop_on_failures
    set sdc $out.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Endpoints served
# ----------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set output_ports {}
foreach port [all_outputs] { dict set output_ports [get_full_name $port] 1 }

# Register and clock gate inputs and output ports in the fanout of a pin
proc served_endpoints {pin} {
    set found {}
    set seen {}
    set pending [list $pin]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -of_objects $driver]
        if {[dict exists $::output_ports [get_full_name $net]]} { lappend found [get_full_name $net] }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $::registers $name] || [string match ICG* [get_property $cell ref_name]]} {
                lappend found [get_full_name $load]
            } elseif {![dict exists $seen $name]} {
                dict set seen $name 1
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [lsort -unique $found]
}

set table [open $out.buffers.tsv w]
set endpoints {}
foreach cell $buffers {
    set served [served_endpoints [get_pins -of_objects $cell -filter "direction == output"]]
    if {![llength $served]} { fail "[get_name $cell] reaches no register, clock gate or output port" }
    puts $table [join [list [get_name $cell] [get_property $cell ref_name] {*}$served] \t]
    foreach endpoint $served { dict set endpoints $endpoint 1 }
}
close $table
stop_on_failures

# ----------------------------------------------------------------------
# Paths through the buffers
# ----------------------------------------------------------------------

set targets {}
foreach endpoint [dict keys $endpoints] {
    if {[dict exists $output_ports $endpoint]} {
        lappend targets [get_ports $endpoint]
    } else {
        lappend targets [get_pins $endpoint]
    }
}
set through [get_pins -of_objects $buffers -filter "direction == output"]

# The worst hold path to each endpoint among those through any buffer
report_checks -path_delay min -through $through -to $targets -endpoint_path_count 1 \
    -group_path_count [expr {2 * [dict size $endpoints]}] -format json > $out.paths.json

set file [open $out.paths.json]
set timed [llength [regexp -all -inline {"endpoint":} [read $file]]]
close $file
set summary [format "%s, %d hold buffers, %d endpoints, %d timed, worst hold %.2f ps" $title \
    [llength $buffers] [dict size $endpoints] $timed [worst_slack -min]]

# Every scan link of the level, with or without a buffer, for the share
# of links that needed one
if {$mode eq "shift"} {
    set links [get_pins -of_objects [all_registers -cells] -filter "name == SI"]
    report_checks -path_delay min -to $links -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $links]}] -format json > $out.links.json

    # The same links without the on-chip variation derates
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_checks -path_delay min -to $links -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $links]}] -format json > $out.links_nominal.json
}

puts $summary
