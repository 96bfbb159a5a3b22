# ----------------------------------------------------------------------
# timing_open.tcl: a routed level timed on sign-off's parasitics
# ----------------------------------------------------------------------

# Reads one corner's libraries, the database and its SPEF, then the
# mode's sign-off SDC, in the order sign-off takes. The SDC follows the
# SPEF because its port budgets count from the extracted mean arrival.
proc open_extracted {level db spef mode corner} {
    set upper [string toupper $corner]
    set libraries [lmap file $::liberty_files { string map [list _SS_ _${upper}_] $file }]
    if {[info exists ::tile_views]} { lappend libraries [dict get $::tile_views $upper] }

    set_thread_count $::threads
    foreach file $libraries { read_liberty $file }
    read_db $db
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    source $::wire_rc
    set_dont_use $::dont_use
    set_dont_use $::slvt_cells
}

# Endpoints whose worst slack of one kind lies under a limit, as a dict
# of endpoint name and slack in ps
proc endpoints_under {delay limit} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}

# Slack of one kind at a named endpoint, pin or port
proc endpoint_slack {delay name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { return "" }
    set path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $path]} { return "" }
    get_property [lindex $path 0] slack
}

# The pin before which a hold repair delays the worst path to an
# endpoint: the first cell input after the startpoint. Delay there reaches
# the fewest other paths, and so costs setup the least, which a fast
# corner cannot judge. Pins of the near-critical setup paths at SS, read
# into guarded, are passed over, and so are cells and nets under
# dont_touch. At the top these hold the sample nets, whose band buffer
# must drive the tile pin alone.
set guarded [dict create]

proc hold_repair_pin {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || ![llength [get_pins -quiet [get_full_name $pin]]]} continue
        if {[dict exists $::guarded [get_full_name $pin]]} continue
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || [[$term getInst] isDoNotTouch]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        return $pin
    }
    return ""
}

# Held: no pin off dont_touch. Guarded: none off the setup guard either.
proc hold_pin_state {name} {
    if {[hold_repair_pin $name] ne ""} { return repaired }
    set guard $::guarded
    set ::guarded [dict create]
    set state [expr {[hold_repair_pin $name] eq "" ? "held" : "guarded"}]
    set ::guarded $guard
    return $state
}
