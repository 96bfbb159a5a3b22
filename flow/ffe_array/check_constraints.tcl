# ----------------------------------------------------------------------
# check_constraints.tcl: constraints and supplies of a saved top stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/checks.tcl

set stage $::env(CHECK_STAGE)
set sdc   $::env(CHECK_SDC)

set_thread_count $threads
read_db $build_dir/$stage.odb
read_libraries
watch_queries
read_sdc $sdc

set failures {}
foreach query $::empty_queries { lappend failures "$sdc: no match for $query" }

# Until the tile has a timing view, its outputs start no timed path, so
# the ports that only the tiles drive are left out here.
set tile_only {}
if {$tile_libs eq ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
        set from_tile 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "ffe_lane"} { set from_tile 0 }
        }
        if {$from_tile} { lappend tile_only [$bterm getName] }
    }
}

# An asynchronous input has a set_max_delay bound and no clocked budget.
set asynchronous_inputs {rst_n}

with_output_to_variable setup_report { check_setup -verbose }
set listed 0
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - kind]} { set listed $kind; continue }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$listed eq 0} { lappend failures "$sdc: unread line from check_setup: $name"; continue }
    if {$name in $tile_only} continue
    if {$name in $asynchronous_inputs && [string match "input port*missing set_input_delay" $listed]} continue
    lappend failures "$sdc: $listed: $name"
}
lappend failures {*}[check_supplies {VDD VSS} [expr {$stage eq "7_detail_place"}]]

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_constraints: [llength $failures] failures in $stage with $sdc"
    exit 1
}
puts "check_constraints: $stage with $sdc is clean"
