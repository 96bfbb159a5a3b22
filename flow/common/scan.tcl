# ----------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------

# Nets of ports and flop outputs
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Replaces each plain flop by its scan twin under the same name, with SE
# on the enable port. SI stays open until the chains are stitched.
proc swap_scan_flops {swap_map enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [port_net $block $enable_port]
    set flops  {}
    foreach inst [$block getInsts] {
        if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} {
            lappend flops $inst $base $vt
        }
    }

    foreach {inst base vt} $flops {
        if {![dict exists $swap_map $base]} { error "scan: no scan twin for $base" }
        set target [$db findMaster "[dict get $swap_map $base]_ASAP7_75t_$vt"]
        if {$target eq "NULL"} { error "scan: no master for $base in $vt" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $target $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
    }
    return [expr {[llength $flops] / 3}]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# The clock gate behind a flop's clock pin, through any buffers, or root
# for a flop on the free clock.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return root }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return [$cell getName] }
        if {![regexp {^(BUF|HB|CKINV|INV)} $master]} { return root }
        set net ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return root }
    }
    return root
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc path_length {start flops} {
    set length 0
    set here $start
    foreach flop $flops {
        incr length [distance $here $flop]
        set here $flop
    }
    return $length
}

# Nearest neighbour from a point through a set of flops
proc nearest_order {start flops} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance [distance $here [lindex $flops 0]]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set next [distance $here [lindex $flops $index]]
            if {$next < $best_distance} {
                set best $index
                set best_distance $next
            }
        }
        set here [lindex $flops $best]
        lappend order $here
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Columns of one group, alternately down and up
proc column_order {flops column_width dbu east down} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set low [tcl::mathfunc::min {*}$xs]
    set step [expr {$column_width * $dbu}]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int(([lindex $flop 1] - $low) / $step)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$east} { set keys [lreverse $keys] }
    set order {}
    foreach key $keys {
        set sense [expr {$down ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $sense -index 2 [dict get $columns $key]]
        set down [expr {!$down}]
    }
    return $order
}

# The shortest of the column orders and the nearest-neighbour order,
# counting the link into the group
proc group_order {start flops column_width dbu} {
    set best [nearest_order $start $flops]
    set best_length [path_length $start $best]
    foreach east {1 0} {
        foreach down {1 0} {
            set order [column_order $flops $column_width $dbu $east $down]
            set length [path_length $start $order]
            if {$length < $best_length} {
                set best $order
                set best_length $length
            }
        }
    }
    return $best
}

# Scan flops with their location and clock group
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [clock_group $inst]]
    }
    return $flops
}

proc port_point {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set box [$bterm getBBox]
    list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the chains so that each clock group's flops are consecutive.
# Groups go to chains west to east by their centre, the group at a chain
# boundary split by x, so that the lengths stay those of an even split.
# Each chain then takes its groups nearest first from its scan input,
# each group in the shortest of its column and nearest-neighbour orders.
# Chains invert at every flop, since SDFH has QN only.
proc stitch_by_gate {chains column_width} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops [scan_flops]
    set total [llength $flops]
    set count [llength $chains]

    set groups [dict create]
    foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
    set centres {}
    dict for {group members} $groups {
        set sum 0
        foreach flop $members { incr sum [lindex $flop 1] }
        lappend centres [list $group [expr {$sum / double([llength $members])}]]
    }

    # Groups to chains
    set queue {}
    foreach centre [lsort -real -index 1 $centres] {
        lappend queue {*}[lsort -integer -index 1 [dict get $groups [lindex $centre 0]]]
    }
    set lengths {}
    set report {}
    foreach chain $chains {
        set index [lsearch $chains $chain]
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set members [dict create]
        foreach flop [lrange $queue $first $last] { dict lappend members [lindex $flop 3] $flop }

        # Groups in order from the scan input
        set here [port_point $block "scan_in\[$chain\]"]
        set order {}
        while {[dict size $members]} {
            set best ""
            dict for {group list} $members {
                foreach flop $list {
                    set next [distance $here $flop]
                    if {$best eq "" || $next < $best_distance} {
                        set best $group
                        set best_distance $next
                    }
                }
            }
            set part [group_order $here [dict get $members $best] $column_width $dbu]
            lappend order {*}$part
            set here [lindex $part end]
            dict unset members $best
        }

        set net [receive_port $block "scan_in\[$chain\]" [lindex $order 0 0]]
        set crossings 0
        set previous ""
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [output_net $block [$inst findITerm QN] "[$inst getName]_qn"]
            if {$previous ne "" && [lindex $flop 3] ne $previous} { incr crossings }
            set previous [lindex $flop 3]
        }
        drive_port $block "scan_out\[$chain\]" $net [lindex $flop 0]
        set length [expr {[path_length [lindex $order 0] $order] / double($dbu)}]
        lappend lengths [llength $order]
        lappend report [format "chain %s: %d flops, %d group changes, %.0f um between flops" \
                            $chain [llength $order] $crossings $length]
    }
    foreach line $report { puts "scan_stitch: $line" }
    return $lengths
}

# Gives an input port a buffer beside the first flop and returns the
# buffered net.
proc receive_port {block port anchor} {
    set port_net [port_net $block $port]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lassign [$anchor getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Drives an output port from a net through a buffer beside the last flop.
# The constant that synthesis put on the port is taken off.
proc drive_port {block port net anchor} {
    set port_net [port_net $block $port]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $driver
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$anchor getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Removes a tie or buffer that drove a constant and now drives nothing,
# and the chain of such cells behind it.
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_if_unloaded [$iterm getInst] }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}
