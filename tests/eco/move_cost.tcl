# ----------------------------------------------------------------------
# move_cost.tcl: gates of the worst setup path moved and re-routed
# ----------------------------------------------------------------------

set level    $::env(MOVE_LEVEL)
set distance $::env(MOVE_DISTANCE)
set count    $::env(MOVE_GATES)
set stem     $::env(MOVE_OUT)
set log      move_cost

source flow/$level/settings.tcl
source flow/eco/timing_open.tcl

open_extracted $level $::env(MOVE_DB) $::env(MOVE_SPEF) func ss
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Gates of the worst path
# ----------------------------------------------------------------------

# Every other gate along the path is taken, so that no net joins two
# moved gates and each moved gate lengthens its own input and output. The
# path runs from register to register, where a change's gates lie; a port
# path may have too few gates.
set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
                      -to [all_registers -data_pins] -group_path_count 1] 0]
set start [get_full_name [get_property $path startpoint]]
set end   [get_full_name [get_property $path endpoint]]
set gates {}
set skip 1
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || ![llength [get_pins -quiet [get_full_name $pin]]]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
    if {$skip} { set skip 0; continue }
    lappend gates $inst
    set skip 1
    if {[llength $gates] == $count} break
}
if {[llength $gates] < $count} {
    puts "$log: FAIL the worst path from $start to $end has [llength $gates] gates to move, $count asked"
    exit 1
}

# ----------------------------------------------------------------------
# Move, legalize and re-route
# ----------------------------------------------------------------------

global_route -start_incremental

# Each gate goes the distance east along x, or west where east would
# leave the core.
set core [$block getCoreArea]
set origin [dict create]
foreach inst $gates {
    lassign [$inst getLocation] x y
    dict set origin [$inst getName] [list $x $y]
    set step [expr {round($distance * $dbu)}]
    if {$x + $step > [$core xMax] - 2 * $dbu} { set step [expr {-$step}] }
    $inst setLocation [expr {$x + $step}] $y
}

# Fill is taken out around the new places, and every other cell stays.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $gates || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
}
set window [expr {2 * $dbu}]
set cleared 0
foreach inst $gates {
    set box [$inst getBBox]
    foreach fill [$block getInsts] {
        set master [[$fill getMaster] getName]
        set filler 0
        foreach pattern $fill_cells { if {[string match $pattern $master]} { set filler 1 } }
        if {!$filler} continue
        set fbox [$fill getBBox]
        if {[$fbox xMax] <= [$box xMin] - $window || [$fbox xMin] >= [$box xMax] + $window} continue
        if {[$fbox yMax] <= [$box yMin] - $window || [$fbox yMin] >= [$box yMax] + $window} continue
        odb::dbInst_destroy $fill
        incr cleared
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

set nets {}
foreach inst $gates {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
    }
}
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -clock $min_clock_layer-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -end_incremental
set_thread_count $route_threads
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $stem.drc.rpt -verbose 0
set_thread_count $threads
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_db $stem.odb
write_def $stem.def

set file [open $stem.gates w]
puts $file "path\t$start\t$end"
foreach inst $gates {
    lassign [dict get $origin [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    puts $file [format "gate\t%s\t%.3f" [$inst getName] \
        [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]]
}
close $file
puts [format "$log: %d gates moved %s um, %d nets re-routed, %d fill cells cleared" \
    [llength $gates] $distance [llength [lsort -unique $nets]] $cleared]
