# ----------------------------------------------------------------------
# functional.tcl: metal-only change list on a routed level
# ----------------------------------------------------------------------

set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
source flow/$level/corners.tcl
source flow/common/setup.tcl

set change_list $::env(ECO_LIST)
set allow_base  [expr {[info exists ::env(ECO_ALLOW_BASE)] && $::env(ECO_ALLOW_BASE) eq "1"}]
set report_file $build_dir/reports/eco.rpt
file mkdir $build_dir/reports

proc fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc ps {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# ----------------------------------------------------------------------
# Base database with both corners
# ----------------------------------------------------------------------

# The base stage is a copy of the level's final database in this build.
set ::clock_tree_built 1
if {$level eq "ffe_lane"} {
    open_stage_corners eco_base {ss ff} $flow_sdc
} else {
    open_corners eco_base
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc timing_figures {spef} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef
    foreach corner {ss ff} { read_spef -corner $corner $spef }
    set figures {}
    foreach corner {ss ff} {
        lappend figures $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $figures
}
if {![info exists rc_rules]} { set rc_rules $platform/rcx_patterns.rules }
set timing_before [timing_figures $build_dir/reports/eco_base.spef]

# ----------------------------------------------------------------------
# Snapshot of cells and held pins
# ----------------------------------------------------------------------

# A held pin is a scan input, a scan enable or a clock pin, of a cell or
# of a hardened tile. Its signature is the path that drives it, back
# through buffers and inverters (hold buffers on a chain, the clock tree)
# to the first other driver: each net and its drivers. A new driver or an
# inverter put in anywhere on that path moves the pin, even where the pin
# itself keeps its net.
set path_signatures [dict create]

proc path_signature {net} {
    global path_signatures
    if {$net eq "NULL"} { return - }
    set name [$net getName]
    if {[dict exists $path_signatures $name]} { return [dict get $path_signatures $name] }
    dict set path_signatures $name [list $name loop]

    set drivers {}
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend drivers [$inst getName]/[[$iterm getMTerm] getName]
        set buffer [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? $inst : "NULL"}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { lappend drivers [$bterm getName] }
    }

    set signature [list $name [lsort $drivers]]
    if {[llength $drivers] == 1 && $buffer ne "NULL"} {
        lappend signature {*}[path_signature [[$buffer findITerm A] getNet]]
    }
    dict set path_signatures $name $signature
    return $signature
}

proc held_pins {} {
    set ::path_signatures [dict create]
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set name  [$mterm getName]
            if {$name ni {SI SE clk scan_en} && ![string match scan_in* $name]
                && [$mterm getSigType] ne "CLOCK"} continue
            dict set pins [$inst getName]/$name [path_signature [$iterm getNet]]
        }
    }
    return $pins
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set places_before [cell_places]
set held_before   [held_pins]

# ----------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------

proc find_inst {name line} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "line $line: no cell $name" }
    return $inst
}

proc find_iterm {reference line} {
    set slash [string last / $reference]
    if {$slash < 1} { fail "line $line: $reference is no INSTANCE/PIN" }
    set inst  [find_inst [string range $reference 0 $slash-1] $line]
    set iterm [$inst findITerm [string range $reference $slash+1 end]]
    if {$iterm eq "NULL"} { fail "line $line: $reference is no pin" }
    return $iterm
}

proc find_net {name line} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "line $line: no net $name" }
    return $net
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Only a spare may start to drive, since any other output already drives
# its own function.
proc check_driver {iterm line} {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![is_spare $inst]} {
        fail "line $line: [$inst getName] is no spare, its output can't be moved"
    }
}

proc tie_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no output"
}

# A spare's own cluster, or for any other cell the nearest cluster
proc cluster_tie {inst polarity line} {
    set block [ord::get_db_block]
    set cell  [expr {$polarity eq "low" ? "tielo" : "tiehi"}]
    if {[regexp {^(spare_.+_[0-9]+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
        set tie [$block findInst ${cluster}_$cell]
        if {$tie eq "NULL"} { fail "line $line: cluster $cluster has no $cell" }
        return $tie
    }
    lassign [$inst getLocation] x y
    set best NULL
    foreach candidate [$block getInsts] {
        if {![string match spare_*_$cell [$candidate getName]]} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { fail "line $line: no spare $cell in the design" }
    return $best
}

set touched_nets {}
set used_cells   {}
set named_pins   {}
set changes      {}

proc touch {net} {
    if {$net ne "NULL"} { lappend ::touched_nets [$net getName] }
}

proc note_cell {inst} {
    if {[is_spare $inst]} { lappend ::used_cells [$inst getName] }
}

# Register inputs that the list rewires, whose slack the report gives
set endpoints {}

# Spare cells, their ties and the metal revision ties are dont-touch, so
# that repair leaves them alone. The mark is lifted for the edit alone.
proc without_dont_touch {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held { $object setDoNotTouch 1 }
}

# A pin already on its net, such as a spare input tied as the list ties
# it, is left as it is.
proc reconnect {iterm net line} {
    set old [$iterm getNet]
    if {$old eq $net} return
    touch $old
    without_dont_touch [list [$iterm getInst] $old $net] {
        if {$old ne "NULL"} { $iterm disconnect }
        if {$net ne "NULL"} { $iterm connect $net }
    }
    touch $net
    set reference [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend ::changes [format "%-5d %-48s %-28s -> %s" $line $reference [net_name $old] [net_name $net]]
    note_cell [$iterm getInst]
    if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal] && $net ne "NULL"
        && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend ::endpoints $reference
    }
}

# Swaps the nets of the wrapper's two tie cells, so that the bit's net
# moves to the other tie and the open net to the first. The loads keep
# their pins, and only the bit's net is re-routed.
proc retie {prefix polarity line} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix. [$inst getName]] != 0} continue
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} { dict lappend cells high $inst }
        if {[string match TIELO* $master]} { dict lappend cells low $inst }
    }
    foreach side {high low} {
        if {![dict exists $cells $side] || [llength [dict get $cells $side]] != 1} {
            fail "line $line: $prefix needs exactly one tie-$side cell"
        }
    }
    set target [tie_cell_output [dict get $cells $polarity]]
    set other  [tie_cell_output [dict get $cells [expr {$polarity eq "high" ? "low" : "high"}]]]
    set net [$other getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
        fail "line $line: $prefix is not driven from its tie-[expr {$polarity eq "high" ? "low" : "high"}] cell"
    }
    set open_net [$target getNet]
    if {$open_net ne "NULL" && [$open_net getITermCount] + [$open_net getBTermCount] > 1} {
        fail "line $line: the tie-$polarity cell of $prefix already drives a load"
    }
    reconnect $other $open_net $line
    reconnect $target $net $line
    lappend ::used_cells [[$target getInst] getName]
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

global_route -start_incremental

set channel [open $change_list]
set line 0
while {[gets $channel text] >= 0} {
    incr line
    set text [string trim [regsub {#.*$} $text {}]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        net {
            if {[llength $arguments] != 1} { fail "line $line: net NAME" }
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} { fail "line $line: net $name exists" }
            if {[$block findInst $name] ne "NULL"} { fail "line $line: net $name would share a cell's name" }
            odb::dbNet_create $block $name
        }
        connect {
            if {[llength $arguments] != 2} { fail "line $line: connect INSTANCE/PIN NET" }
            set iterm [find_iterm [lindex $arguments 0] $line]
            check_driver $iterm $line
            reconnect $iterm [find_net [lindex $arguments 1] $line] $line
        }
        disconnect {
            if {[llength $arguments] != 1} { fail "line $line: disconnect INSTANCE/PIN" }
            reconnect [find_iterm [lindex $arguments 0] $line] NULL $line
        }
        tie {
            if {[llength $arguments] != 2 || [lindex $arguments 1] ni {low high}} {
                fail "line $line: tie INSTANCE/PIN low|high"
            }
            set iterm [find_iterm [lindex $arguments 0] $line]
            if {[$iterm isOutputSignal]} { fail "line $line: [lindex $arguments 0] is an output" }
            set tie [cluster_tie [$iterm getInst] [lindex $arguments 1] $line]
            set output [tie_cell_output $tie]
            if {[$output getNet] eq "NULL"} { fail "line $line: [$tie getName] drives no net" }
            reconnect $iterm [$output getNet] $line
        }
        retie {
            if {[llength $arguments] != 2 || [lindex $arguments 1] ni {low high}} {
                fail "line $line: retie INSTANCE high|low"
            }
            retie {*}$arguments $line
        }
        scan {
            if {[llength $arguments] != 1} { fail "line $line: scan INSTANCE/PIN" }
            find_iterm [lindex $arguments 0] $line
            lappend named_pins [lindex $arguments 0]
        }
        move {
            if {!$allow_base} { fail "line $line: move changes the base layers" }
            lassign $arguments name dx dy
            set inst [find_inst $name $line]
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            lappend changes [format "%-5d %-48s moved by %s %s um" $line $name $dx $dy]
        }
        resize {
            if {!$allow_base} { fail "line $line: resize changes the base layers" }
            lassign $arguments name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { fail "line $line: no cell $master_name in the libraries" }
            set inst [find_inst $name $line]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            lappend changes [format "%-5d %-48s resized to %s" $line $name $master_name]
        }
        default {
            fail "line $line: unknown command '[lindex $words 0]'"
        }
    }
}
close $channel
if {$changes eq ""} { fail "$change_list changes nothing" }

# ----------------------------------------------------------------------
# Held pins and base layers
# ----------------------------------------------------------------------

set held_after [held_pins]
dict for {pin signature} $held_before {
    if {[dict get $held_after $pin] eq $signature || $pin in $named_pins} continue
    fail "held pin $pin is driven by {[lrange $signature 0 3]} before, {[lrange [dict get $held_after $pin] 0 3]}\
        after, and the list doesn't name it"
}

proc compare_places {before stage} {
    set after [cell_places]
    set differences {}
    if {[dict size $after] != [dict size $before]} {
        lappend differences "[dict size $before] cells before, [dict size $after] after"
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend differences "$name from {$place} to {[dict get $after $name]}"
        }
    }
    if {$differences eq ""} { return }
    if {!$::allow_base} { fail "$stage: [llength $differences] base-layer changes, first [lindex $differences 0]" }
    foreach difference $differences { puts "eco: base-layer change allowed, $difference" }
}
compare_places $places_before edits

# ----------------------------------------------------------------------
# Re-route of the touched nets
# ----------------------------------------------------------------------

# Power and tie-free nets aside, every touched net loses its wire, so the
# router draws it anew from its new pins.
set touched_nets [lsort -unique $touched_nets]
set routed_nets {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    without_dont_touch [list $net] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lappend routed_nets $name
}
global_route -end_incremental

# Antenna faults are mended with metal alone, since a diode or repeater
# would add a cell.
set_thread_count $route_threads
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -bridge_antennas -output_drc $build_dir/reports/eco.drc.rpt
set_thread_count $threads
set violations [detailed_route_num_drvs]
compare_places $places_before route

# Nets that ended with no wire, such as a bit's net that has lost its
# last load, are dropped from the count.
set unrouted {}
foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted $name }
}
if {$unrouted ne ""} { fail "[llength $unrouted] touched nets have no wire, first [lindex $unrouted 0]" }
if {$violations > 0 && !$allow_base} { fail "$violations router violations after the re-route" }

# ----------------------------------------------------------------------
# Final stage of the variant
# ----------------------------------------------------------------------

# Written before extraction, which would drop the router's patches.
global_connect
if {$level eq "ffe_lane"} {
    write_db      $build_dir/final.odb
    write_def     $build_dir/final.def
    write_verilog $build_dir/final.v
} else {
    write_db      $build_dir/10_final.odb
    write_def     $build_dir/final.def
    write_verilog -remove_cells $physical_cells $build_dir/final.v
}

# A layout with base-layer changes may hold shorts, which extraction
# refuses. It is written for the [frozen] demonstration alone.
set spef $build_dir/[expr {$level eq "ffe_lane" ? "reports/eco_final.spef" : "final.spef"}]
if {[catch {timing_figures $spef} timing_after]} {
    if {!$allow_base} { fail "extraction: $timing_after" }
    set timing_after {ss - - ff - -}
}


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set used_cells [lsort -unique $used_cells]
set report [open $report_file w]
puts $report "list          $change_list"
puts $report "cells used    [llength $used_cells]"
foreach cell $used_cells { puts $report "  $cell" }
puts $report "nets rerouted [llength $routed_nets]"
foreach name $routed_nets { puts $report "  $name" }
puts $report "pins named    [llength $named_pins]"
foreach pin $named_pins { puts $report "  $pin" }
puts $report "changes"
foreach change $changes { puts $report "  $change" }
puts $report "timing        setup ps   hold ps   (flow constraints, extracted)"
foreach {corner setup hold} $timing_before {new_corner new_setup new_hold} $timing_after {
    puts $report [format "  %-2s before  %8s  %8s" $corner [ps $setup] [ps $hold]]
    puts $report [format "  %-2s after   %8s  %8s" $corner [ps $new_setup] [ps $new_hold]]
}
puts $report "endpoints     setup ps   hold ps   (worst of SS and FF)"
foreach pin [lsort -unique $endpoints] {
    set sta_pin [get_pins $pin]
    puts $report [format "  %-48s %8s  %8s" $pin [ps [get_property $sta_pin slack_max]] [ps [get_property $sta_pin slack_min]]]
}
close $report

puts "eco: [llength $changes] changes, [llength $used_cells] cells used, [llength $routed_nets] nets rerouted, $violations router violations"
lassign $timing_after corner setup hold
puts "eco: ss setup [ps $setup] ps, hold [ps $hold] ps after,\
    [ps [lindex $timing_before 1]] ps and [ps [lindex $timing_before 2]] ps before"
