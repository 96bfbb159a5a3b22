# ----------------------------------------------------------------------
# move_time.tcl: setup at SS of the path whose gates were moved
# ----------------------------------------------------------------------

set level $::env(MOVE_LEVEL)

source flow/$level/settings.tcl
source flow/eco/timing_open.tcl

open_extracted $level $::env(MOVE_DB) $::env(MOVE_SPEF) func ss

# The path from the same startpoint through the first moved gate to the
# same endpoint, as it now times
set file [open $::env(MOVE_GATES_FILE)]
set gates {}
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        path { lassign [lrange $fields 1 2] start end }
        gate { lappend gates [lindex $fields 1] }
    }
}
close $file

set through [get_pins -of_objects [get_cells [lindex $gates 0]] -filter "direction == output"]
set path [lindex [find_timing_paths -path_delay max -from [get_pins -quiet $start] \
                      -through $through -to [get_pins $end] -group_path_count 1] 0]
if {$path eq ""} {
    puts "move_time: FAIL no path from $start through [lindex $gates 0] to $end"
    exit 1
}
set slack [get_property $path slack]
puts [format "move_time: %s path %.2f ps, worst %.2f ps" $::env(MOVE_LABEL) $slack [worst_slack -max]]

# Cost per micron of move, summed over the moved gates
if {[info exists ::env(MOVE_BASE)] && $::env(MOVE_BASE) ne ""} {
    set moved 0.0
    foreach line [split [string trim [read [open $::env(MOVE_GATES_FILE)]]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "gate"} { set moved [expr {$moved + [lindex $fields 2]}] }
    }
    puts [format "move_cost: %d gates moved %.1f um in all, path %.2f -> %.2f ps, %.2f ps per um" \
        [llength $gates] $moved $::env(MOVE_BASE) $slack [expr {($::env(MOVE_BASE) - $slack) / $moved}]]
}
