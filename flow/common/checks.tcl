# ----------------------------------------------------------------------
# checks.tcl: constraint and supply checks on a saved stage
# ----------------------------------------------------------------------

# Wraps the object queries so that every name or pattern in a constraint
# that matches nothing is counted, not only warned of.
proc watch_queries {} {
    set ::empty_queries {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::watched_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-of_objects" ni $options && "-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::watched_QUERY -quiet {*}$options $pattern]]} {
                        lappend ::empty_queries "QUERY $pattern"
                    }
                }
            }
            uplevel 1 [list ::watched_QUERY {*}$args]
        }]
    }
}

# Every supply pin on its net, and each supply net joined in metal. Before
# legalization the cells miss the rails, so only the grid is checked.
proc check_supplies {nets legal} {
    set failures {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    foreach net $nets {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            lappend failures "$net: $message"
        }
    }
    return $failures
}
