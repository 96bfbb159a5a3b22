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

# Orders the flops of one chain in columns, down the first and up the
# next, so that a chain with an even number of columns starts and ends
# at the north edge beside its ports.
proc serpentine {flops columns} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set step [expr {max(1, ($high - $low + 1) / double($columns))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach flop $flops {
            set index [expr {min($columns - 1, int(([lindex $flop 1] - $low) / $step))}]
            if {$index == $column} { lappend members $flop }
        }
        set order [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $order -index 2 $members]
    }
    return $ordered
}

# Splits the scan flops into chains of equal length by x, west to east,
# and links each chain from scan_in[c] through SI and QN to scan_out[c].
# Chains invert at every flop, since SDFH has QN only.
proc stitch_scan_chains {count column_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set xs [lmap flop $members { lindex $flop 1 }]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set columns [expr {max(2, 2 * round($span / $column_width / 2.0))}]

        set order [serpentine $members $columns]
        set net [receive_port $block "scan_in\[$chain\]" [lindex $order 0 0]]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [output_net $block [$inst findITerm QN] "[$inst getName]_qn"]
        }
        drive_port $block "scan_out\[$chain\]" $net [lindex $flop 0]
        lappend lengths [llength $members]
    }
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
