# ----------------------------------------------------------------------
# timing_guard.tcl: pins of the near-critical setup paths at SS
# ----------------------------------------------------------------------

set level $::env(ECO_LEVEL)
set mode  $::env(ECO_MODE)

source flow/$level/settings.tcl
source flow/eco/timing_open.tcl

open_extracted $level $::env(ECO_IN) $::env(ECO_SPEF) $mode ss

# No hold buffer goes before a pin of a path with less setup slack than
# the margin and the guard. One buffer costs about 30 ps at SS.
set limit [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_SETUP_GUARD)}]

# Each pin is listed with the least setup slack of the paths through it.
set pins [dict create]
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 \
               -endpoint_path_count 10]
foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {![dict exists $pins $name] || $slack < [dict get $pins $name]} { dict set pins $name $slack }
    }
}
set file [open $::env(ECO_GUARD) w]
foreach name [lsort [dict keys $pins]] { puts $file [format "%s\t%.2f" $name [dict get $pins $name]] }
close $file
puts [format "$::env(ECO_LOG): %d pins on %d paths under %.1f ps of setup slack in %s at SS" \
    [dict size $pins] [llength $paths] $limit $mode]
