# ----------------------------------------------------------------------
# timing.tcl: timing ECO of one mode and corner
# ----------------------------------------------------------------------

set level         $::env(ECO_LEVEL)
set mode          $::env(ECO_MODE)
set corner        $::env(ECO_CORNER)
set kind          $::env(ECO_KIND)
set hold_target   $::env(ECO_HOLD_MARGIN)
set setup_target  $::env(ECO_SETUP_MARGIN)
set output        $::env(ECO_OUT)
set stem          [file rootname $output]
set log           $::env(ECO_LOG)

source flow/$level/settings.tcl
source flow/common/setup.tcl
source flow/eco/timing_open.tcl

if {$kind ni {base metal}} {
    puts "$log: FAIL unknown kind $kind"
    exit 1
}

# Hold is repaired at a fast or typical corner, setup at the slow one.
set delay [expr {$corner eq "ss" ? "max" : "min"}]

# A session or check may name hold at SS, where the tile's input-port
# paths lose the most to the larger skew. Its rows are kept apart.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) ne ""} {
    set delay [expr {$::env(ECO_CHECK) eq "setup" ? "max" : "min"}]
}
set view [expr {$delay eq "min" && $corner eq "ss" ? "ss_hold" : $corner}]
set target [expr {$delay eq "max" ? $setup_target : $hold_target}]

if {[info exists ::env(ECO_GUARD)] && [file exists $::env(ECO_GUARD)]} {
    set file [open $::env(ECO_GUARD)]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] name slack
        dict set guarded $name $slack
    }
    close $file
}

open_extracted $level $::env(ECO_IN) $::env(ECO_SPEF) $mode $corner
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

# Given endpoints are repaired to the margin whatever their slack. With
# none given, every endpoint under the margin is.
set named {}
if {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) ne ""} {
    set file [open $::env(ECO_ENDPOINTS)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend named $line }
    }
    close $file
}

set before [dict create]
if {[llength $named]} {
    foreach name $named {
        set slack [endpoint_slack $delay $name]
        if {$slack eq ""} {
            puts "$log: FAIL endpoint $name is not timed in $mode at $corner"
            exit 1
        }
        dict set before $name $slack
    }
} else {
    set before [endpoints_under $delay $target]
}
set missing [dict create]
dict for {name slack} $before {
    if {$slack < $target} { dict set missing $name $slack }
}

set state [dict create]
dict for {name slack} $missing {
    dict set state $name [expr {$delay eq "min" ? [hold_pin_state $name] : "repaired"}]
}
set held [dict filter $state value held]
set guarded_ends [dict filter $state value guarded]
set file [open $stem.endpoints w]
dict for {name slack} $before {
    puts $file [format "%s\t%s\t%s\t%.2f\t%s" $mode $view $name $slack \
        [expr {[dict exists $state $name] ? [dict get $state $name] : "repaired"}]]
}
close $file
puts [format "$log: %d endpoints under %.1f ps, %d held, %d guarded, worst %s %.2f ps" [dict size $missing] \
    $target [dict size $held] [dict size $guarded_ends] [expr {$delay eq "max" ? "setup" : "hold"}] \
    [worst_slack -$delay]]

# ----------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------

proc snapshot_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc snapshot_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap term [$net getITerms] {
            string cat [[$term getInst] getName]/[[$term getMTerm] getName]
        }]]
        dict set nets [$net getName] $pins
    }
    return $nets
}

# Hold of the input-port paths under their own target, before any change
set port_origin [dict create]
if {$delay eq "min" && [info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne ""} {
    foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_PORT_HOLD_MARGIN)] {
        dict set port_origin [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}

set cells_before [snapshot_cells $block]
set nets_before  [snapshot_nets $block]
set purpose      [dict create]

proc is_fill {master} {
    foreach pattern $::fill_cells {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------
# Repair, base layers
# ----------------------------------------------------------------------

# Each endpoint that misses hold gets buffers of the smallest size, one
# at a time before the pin that hold_repair_pin picks on its worst path,
# until it reaches the margin. The resizer's hold repair is not used
# because on extracted parasitics it added 990 buffers and resized 387
# cells for the top's 149 endpoints without raising the worst one.
proc buffer_endpoint {name} {
    set added 0
    while {[endpoint_slack min $name] < $::hold_target && $added < $::chain_limit} {
        set pin [hold_repair_pin $name]
        if {$pin eq ""} break
        set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold_net]
        dict set ::purpose [get_full_name $buffer] "before [get_full_name $pin] for $name"
        incr added
        set setup [endpoint_slack max $name]
        if {$setup ne "" && $setup < $::setup_target} {
            puts "$::log: $name reaches the setup margin after $added buffers"
            break
        }
    }
    return $added
}

set delay_buffer BUFx2_ASAP7_75t_R
set chain_limit  6

# A guarded endpoint has no pin off the setup guard for a buffer of the
# usual kind, whose cost at SS is the guard. It can still gain hold in
# smaller steps: one SLVT or LVT buffer before its pin, the faster first,
# and then, where it has its own driver, that cell at a higher Vt or a
# smaller buffer. A step stays if hold at this corner rises and the
# endpoint's setup at SS, read in the guard session, keeps the margin
# after 2.5 times the hold gained: hold buffers cost 2.4 to 2.6 times at SS
# what they give at FF (run 022). A driver at a higher Vt costs more: the
# kit's delay tables give its cells 2.0 to 3.0 times at SS what a Vt step
# adds at FF, the derates (1.05 late, 0.95 early) raise that to 3.3, and
# its slower edge costs the flop's setup too. Two such steps cost 3.75 and
# 4.4 times their hold gain (run 026), so they are priced at 4.5. The
# checks after the ECO read both again.
set setup_per_hold        2.5
set setup_per_hold_driver 4.5

# A level may allow more than one fast buffer before a guarded pin, and
# price these buffers from its own measurements.
set fast_buffers [expr {[info exists ::eco_fast_buffers] ? $::eco_fast_buffers : 1}]
set setup_per_hold_fast [expr {[info exists ::eco_fast_price] ? $::eco_fast_price : $setup_per_hold}]
set guard_limit [expr {$setup_target + $::env(ECO_SETUP_GUARD)}]

# Setup at SS left for the next step: the hold gained before this
# endpoint's steps at the usual price, and since at the fast buffers' price
proc step_budget {setup start entry now} {
    if {$::setup_per_hold_fast == $::setup_per_hold} {
        return [expr {$setup - $::setup_per_hold * ($now - $start)}]
    }
    expr {$setup - $::setup_per_hold * ($entry - $start) - $::setup_per_hold_fast * ($now - $entry)}
}

proc slower_masters {master} {
    set found {}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return $found }
    set flavours {SL L R}
    foreach flavour [lrange $flavours [expr {[lsearch $flavours $vt] + 1}] end] { lappend found $stem$flavour }
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_} $master -> size]} {
        foreach smaller {3 2} {
            if {$smaller < $size} { lappend found BUFx${smaller}_ASAP7_75t_R }
        }
    }
    return $found
}

proc hold_step_fits {name start setup {ratio ""}} {
    if {$ratio eq ""} { set ratio $::setup_per_hold }
    set gain [expr {[endpoint_slack min $name] - $start}]
    expr {$gain > 0 && $setup - $ratio * $gain >= $::setup_target}
}

proc slow_endpoint_driver {name {target ""} {origin ""}} {
    if {$target eq ""} { set target $::hold_target }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return 0 }
    # An endpoint off the guard has at least the guard's limit of setup.
    set setup [expr {[dict exists $::guarded $name] ? [dict get $::guarded $name] : $::guard_limit}]
    # Hold gained since the session began costs setup too.
    set start [expr {$origin ne "" ? $origin : [endpoint_slack min $name]}]
    set entry [endpoint_slack min $name]
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    set inst [expr {$cell ne "" ? [[ord::get_db_block] findInst [get_full_name $cell]] : "NULL"}]
    set own [expr {$inst ne "NULL" && ![$inst isDoNotTouch]
                   && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 1}]
    set steps {}

    # Fast buffers before the pin, one a round
    for {set round 0} {$round < $::fast_buffers} {incr round} {
        set now [endpoint_slack min $name]
        set term [sta::sta_to_db_pin $pin]
        set before [expr {$term ne "NULL" ? [$term getNet] : "NULL"}]
        if {$now >= $target || $before eq "NULL" || [$before isDoNotTouch]} break
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold_net]
        set buffer_cell [get_cells [get_full_name $buffer]]
        set placed ""
        foreach candidate {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L} {
            replace_cell $buffer_cell $candidate
            if {[hold_step_fits $name $now [step_budget $setup $start $entry $now] \
                     $::setup_per_hold_fast]} {
                set placed $candidate
            }
        }
        if {$placed eq ""} {
            set added [[ord::get_db_block] findInst [get_full_name $buffer_cell]]
            set inner [$term getNet]
            $term disconnect
            $term connect $before
            odb::dbInst_destroy $added
            odb::dbNet_destroy $inner
            break
        }
        # the faster one that reaches the margin, else the slower that fits
        replace_cell $buffer_cell BUFx2_ASAP7_75t_SL
        if {[endpoint_slack min $name] < $target} { replace_cell $buffer_cell $placed }
        set kind [[[[ord::get_db_block] findInst [get_full_name $buffer_cell]] getMaster] getName]
        dict set ::purpose [get_full_name $buffer_cell] "before $name, fast for its setup"
        lappend steps "buffer $kind"
    }

    # The driver at a higher Vt or a smaller size
    set now [endpoint_slack min $name]
    if {$own && $now < $target} {
        set kept [[$inst getMaster] getName]
        foreach candidate [slower_masters $kept] {
            if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
            replace_cell $cell $candidate
            if {[hold_step_fits $name $now [step_budget $setup $start $entry $now] \
                     $::setup_per_hold_driver]} {
                set kept $candidate
                if {[endpoint_slack min $name] >= $target} break
            }
        }
        replace_cell $cell $kept
        lappend steps "driver [get_full_name $cell] as $kept"
    }

    puts [format "$::log: %s %s, hold %.2f to %.2f ps, setup at SS %.2f ps before" $name \
        [expr {[llength $steps] ? [join $steps ", "] : "unchanged"}] $start [endpoint_slack min $name] $setup]
    return [llength $steps]
}

global_route -start_incremental

# The input-port pass runs even where no endpoint misses the margin.
if {$kind eq "base" && ([dict size $missing] || [dict size $port_origin])} {
    if {$delay eq "min"} {
        dict for {name slack} $missing {
            switch [dict get $state $name] {
                repaired { buffer_endpoint $name }
                guarded  { slow_endpoint_driver $name }
            }
        }
        # Paths from input ports get a higher hold target where the level
        # asks for one, reached by the small steps alone, within their setup.
        if {[info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne ""} {
            set port_target $::env(ECO_PORT_HOLD_MARGIN)
            foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_target] {
                set name [get_full_name [get_property $path endpoint]]
                set origin [expr {[dict exists $port_origin $name] ? [dict get $port_origin $name] : ""}]
                slow_endpoint_driver $name $port_target $origin
            }
        }
    } else {
        unset_dont_use $slvt_cells
        set_dont_use $dont_use
        repair_timing -setup -setup_margin $setup_target -sequence {size buffer} \
            -skip_placing_again -skip_gate_cloning -skip_remap -verbose
        set_dont_use $slvt_cells
    }
}

# ----------------------------------------------------------------------
# Repair, metal layers
# ----------------------------------------------------------------------

# A spare buffer, or a pair of spare inverters from one cluster, goes
# in front of each load pin that misses hold. No cell is added, moved or
# resized, and a spare's inputs leave their tie nets.
proc free_spares {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set output [lindex [lmap term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set term } else { continue }
        }] 0]
        if {$output ne ""} {
            set net [$output getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        }
        lappend found $inst
    }
    return $found
}

proc inst_distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

proc nearest {insts x y} {
    set best ""
    foreach inst $insts {
        set distance [inst_distance $inst $x $y]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    return $best
}

proc signal_terms {inst direction} {
    lmap term [$inst getITerms] {
        if {[$term isSpecial] || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$term isInputSignal]} { set term } \
        elseif {$direction eq "out" && [$term isOutputSignal]} { set term } else { continue }
    }
}

# Moves the load pin from its net to the output of the spare path.
proc splice_spares {block load spares} {
    set net [$load getNet]
    set upstream $net
    set index 0
    foreach spare $spares {
        set input  [lindex [signal_terms $spare in] 0]
        set output [lindex [signal_terms $spare out] 0]

        # Spares and their tie nets are dont-touch in the base layers, so
        # the mark is lifted for the edit and laid again after it.
        set tie [$input getNet]
        $spare setDoNotTouch 0
        if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
        $input disconnect
        if {$tie ne "NULL"} { $tie setDoNotTouch 1 }
        $input connect $upstream
        set old [$output getNet]
        if {$old ne "NULL"} { $output disconnect }
        set name eco_spare_[string map {/ _ . _ [ _ ] _} [[$load getInst] getName]]_$index
        set upstream [odb::dbNet_create $block $name]
        $output connect $upstream
        $spare setDoNotTouch 1
        incr index
    }
    $load disconnect
    $load connect $upstream
}

if {$kind eq "metal" && [dict size $missing]} {
    if {$delay ne "min"} {
        puts "$log: FAIL setup repair with spare cells alone is not provided"
        exit 1
    }
    set buffers   [free_spares $block BUF*]
    set inverters [free_spares $block INV*]
    dict for {name slack} $missing {
        if {[dict get $state $name] ne "repaired"} continue
        set load [sta::sta_to_db_pin [hold_repair_pin $name]]
        lassign [[$load getInst] getLocation] x y
        set buffer [nearest $buffers $x $y]
        set first  [nearest $inverters $x $y]
        set pair {}
        if {$first ne ""} {
            lassign [[lindex $first 0] getLocation] fx fy
            set mates [lmap inst $inverters {
                if {$inst eq [lindex $first 0]} continue
                if {[inst_distance $inst $fx $fy] > 2 * $dbu} continue
                set inst
            }]
            if {[llength $mates]} { set pair [list [lindex $first 0] [lindex $mates 0]] }
        }
        if {$buffer ne "" && ($pair eq "" || [lindex $buffer 1] <= [lindex $first 1])} {
            set chosen [list [lindex $buffer 0]]
            set buffers [lsearch -all -inline -not -exact $buffers [lindex $buffer 0]]
        } elseif {$pair ne ""} {
            set chosen $pair
            foreach inst $pair { set inverters [lsearch -all -inline -not -exact $inverters $inst] }
        } else {
            puts "$log: FAIL no free spare buffer or inverter pair for $name"
            exit 1
        }
        splice_spares $block $load $chosen
        foreach inst $chosen {
            dict set purpose [$inst getName] "before [[$load getInst] getName]/[[$load getMTerm] getName] for $name"
        }
        puts [format "$log: %s behind %s" $name [join [lmap inst $chosen { $inst getName }] " and "]]
    }
}

# ----------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized $inst
    } elseif {[lrange [dict get $cells_before $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    }
}
set removed [dict filter $cells_before script {name record} {
    expr {[$block findInst $name] eq "NULL"}
}]

if {$kind eq "metal" && ([llength $added] || [llength $resized] || [llength $moved] || [dict size $removed])} {
    puts "$log: FAIL the metal change added [llength $added], resized [llength $resized],\
          moved [llength $moved] and removed [dict size $removed] cells"
    exit 1
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Only the new and resized cells may move. Fill is taken out around them
# first, since it covers every free site of a routed level.
set changed [concat $added $resized]
set move_limit 5
set unfilled 0

proc clear_fill {block insts window} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                            [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
    set cleared 0
    foreach fill [$block getInsts] {
        if {![is_fill [[$fill getMaster] getName]]} continue
        set fbox [$fill getBBox]
        set fx0 [$fbox xMin]
        set fy0 [$fbox yMin]
        set fx1 [$fbox xMax]
        set fy1 [$fbox yMax]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$fx1 <= $x0 || $fx0 >= $x1 || $fy1 <= $y0 || $fy0 >= $y1} continue
            odb::dbInst_destroy $fill
            incr cleared
            break
        }
    }
    return $cleared
}

if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $changed} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }

    # The window grows until every changed cell finds a legal site within
    # the move limit. A wider try starts again from the repair's places.
    set start [dict create]
    foreach inst $changed { dict set start [$inst getName] [$inst getLocation] }
    set placed 0
    foreach window {2 5 10 20} {
        foreach inst $changed { $inst setLocation {*}[dict get $start [$inst getName]] }
        incr unfilled [clear_fill $block $changed [expr {int($window * $dbu)}]]
        if {[catch {detailed_placement} message]} {
            puts "$log: legalization failed with fill cleared $window um around"
            continue
        }
        set farthest 0
        set far {}
        foreach inst $changed {
            lassign [dict get $start [$inst getName]] x y
            set distance [inst_distance $inst $x $y]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $move_limit * $dbu} {
                lappend far [format "%s %s %.1f,%.1f -> %.1f,%.1f" [$inst getName] \
                    [[[lindex [signal_terms $inst out] 0] getNet] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    {*}[lmap value [$inst getLocation] { expr {double($value) / $dbu} }]]
            }
        }
        foreach line [lrange $far 0 4] { puts "$log:   $line" }
        puts [format "$log: fill cleared %s um around, farthest move %.1f um" $window \
            [expr {double($farthest) / $dbu}]]
        if {$farthest <= $move_limit * $dbu} {
            set placed 1
            break
        }
    }
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    if {!$placed} {
        puts "$log: FAIL the changed cells found no legal site within $move_limit um"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

set nets_after [snapshot_nets $block]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
foreach inst $changed {
    foreach term [signal_terms $inst in] { lappend touched [[$term getNet] getName] }
    foreach term [signal_terms $inst out] {
        if {[$term getNet] ne "NULL"} { lappend touched [[$term getNet] getName] }
    }
}

# A step that was tried and taken back can leave its nets without their
# detailed wires, though their pins are as before.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend touched [$net getName] }
}
set touched [lsort -unique $touched]

foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set clock_bottom [expr {[info exists clock_min_layer] ? $clock_min_layer : $min_clock_layer}]
set adjustment   [expr {[info exists layer_adjustment] ? $layer_adjustment : $route_adjustment}]
set_routing_layers -clock $clock_bottom-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
global_route -end_incremental

if {[llength $touched]} {
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $stem.drc.rpt -verbose 0
    set_thread_count $threads
}

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

if {$unfilled} {
    filler_placement -prefix ECO_FILL_ $fill_cells
}
global_connect
check_placement -verbose

set opens [wiring_opens]
detailed_route -check_only -output_drc $stem.check.rpt
set file [open $stem.check.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

set physical [list $tap_cell {*}$fill_cells]
write_db $output
write_def $stem.def
write_verilog -remove_cells $physical $stem.v

set file [open $stem.changes w]
puts $file [format "%-10s %s" level $level]
puts $file [format "%-10s %s at %s" session $mode [string toupper $view]]
puts $file [format "%-10s %s" kind $kind]
puts $file [format "%-10s hold %s ps, setup %s ps" margins $hold_target $setup_target]
puts $file [format "%-10s %s" endpoints [expr {[llength $named] ? "named" : "under the margin"}]]
puts $file ""
puts $file "cells added"
foreach inst $added {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    puts $file [format "  %-16s %-20s %8.3f %8.3f  %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {[dict exists $purpose $name] ? [dict get $purpose $name] : ""}]]
}
puts $file "cells resized"
foreach inst $resized {
    puts $file [format "  %-48s %-22s -> %s" [$inst getName] \
        [lindex [dict get $cells_before [$inst getName]] 0] [[$inst getMaster] getName]]
}
puts $file "spare cells used"
foreach name [dict keys $purpose] {
    if {[string match spare_* $name]} { puts $file [format "  %-32s %s" $name [dict get $purpose $name]] }
}
puts $file "nets re-routed"
foreach name $touched { puts $file "  $name" }
puts $file [format "fill cells taken out and put back: %d" $unfilled]
close $file

puts [format "$log: %d cells added, %d resized, %d nets re-routed, %d router violations, %d wiring faults" \
    [llength $added] [llength $resized] [llength $touched] $markers $opens]
if {$markers || $opens} {
    puts "$log: FAIL the re-routed layout has $markers router violations and $opens wiring faults"
    exit 1
}
