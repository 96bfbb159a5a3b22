# ----------------------------------------------------------------------
# layout_hooks.tcl: layout commands beyond OpenROAD's own
# ----------------------------------------------------------------------

# The layout scripts call these in place of laypnr's own commands and
# options, so that another tool that takes OpenROAD's scripts needs only
# this file anew.

# Skew and slew limits of the tree builder, as options; an empty value
# leaves its limit out
proc tree_limits {skew slew} {
    set options {}
    if {$skew ne ""} { lappend options -max_skew $skew }
    if {$slew ne ""} { lappend options -max_slew $slew }
    return $options
}

# Effort of the repair steps that follow
proc repair_effort {level} {
    set_effort $level
}

# Routing demand report after placement
proc routability_report {file} {
    check_routability -report_file $file
}

# Open nets of the routed design
proc wiring_opens {} {
    check_wiring
}
