# ----------------------------------------------------------------------
# spares.tcl: spare cell clusters, their ties and their check
# ----------------------------------------------------------------------

proc spare_clusters_total {clusters} {
    set total 0
    dict for {region centres} $clusters { incr total [llength $centres] }
    return $total
}

# Cell area of one cluster in um2
proc spare_cluster_area {cells} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set area 0.0
    foreach {name master row} $cells {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { error "spares: no master $master" }
        set area [expr {$area + [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]
    }
    return $area
}

# ----------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------

# Boxes in dbu where no spare may stand: placement blockages, the
# footprint of every obstruction, and the vias of the M8 and M9 grid.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M8 M9}} continue
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

# Spans in dbu already taken in each row, by placed cells and keep-outs
proc spare_taken {rows keepouts} {
    set taken {}
    foreach row $rows { dict set taken [$row getName] {} }
    set boxes $keepouts
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $rows {
            set row_box [$row getBBox]
            if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
                dict lappend taken [$row getName] [list $x0 $x1]
            }
        }
    }
    return $taken
}

proc spare_span_free {row spans x0 x1} {
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} { return 0 }
    foreach span $spans {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Places one cluster as near its centre as two abutting free rows allow,
# each cell FIRM in its row's orientation, and returns the instances. The
# candidates are tried in order of their distance from the centre.
proc place_spare_cluster {prefix centre rows taken_name} {
    upvar $taken_name taken
    global spare_cells
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value $centre { expr {round($value * $dbu)} }] centre_x centre_y

    set widths {0 0}
    foreach {name master row} $spare_cells {
        lset widths $row [expr {[lindex $widths $row] + [[[ord::get_db] findMaster $master] getWidth]}]
    }

    # Pairs of abutting rows with at least one site in common, near the
    # centre
    set by_bottom {}
    foreach row $rows { dict lappend by_bottom [[$row getBBox] yMin] $row }
    set pairs {}
    foreach lower $rows {
        set low_box [$lower getBBox]
        set distance [expr {abs([$low_box yMax] - $centre_y)}]
        if {$distance > 12 * $dbu || ![dict exists $by_bottom [$low_box yMax]]} continue
        foreach upper [dict get $by_bottom [$low_box yMax]] {
            set up_box [$upper getBBox]
            if {[$up_box xMin] >= [$low_box xMax] || [$low_box xMin] >= [$up_box xMax]} continue
            lappend pairs [list $lower $upper $distance]
        }
    }

    set site  [[lindex $rows 0] getSpacing]
    set reach [expr {round(12.0 * $dbu / $site)}]
    set candidates {}
    foreach pair $pairs {
        lassign $pair lower upper distance
        for {set shift -$reach} {$shift <= $reach} {incr shift} {
            lappend candidates [list [expr {$distance + abs($shift) * $site}] $lower $upper $shift]
        }
    }

    set fits 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost lower upper shift
        set starts {}
        set fits 1
        foreach row [list $lower $upper] width $widths {
            set origin [[$row getBBox] xMin]
            set x0 [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site + $shift * $site}]
            if {![spare_span_free $row [dict get $taken [$row getName]] $x0 [expr {$x0 + $width}]]} {
                set fits 0
                break
            }
            lappend starts $x0
        }
        if {$fits} break
    }
    if {!$fits} { error "spares: no room for $prefix near $centre" }

    set instances {}
    set cursor $starts
    foreach {name master index} $spare_cells {
        set row  [expr {$index ? $upper : $lower}]
        set cell [[ord::get_db] findMaster $master]
        set inst [odb::dbInst_create $block $cell ${prefix}_$name]
        $inst setOrient [$row getOrient]
        $inst setLocation [lindex $cursor $index] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset cursor $index [expr {[lindex $cursor $index] + [$cell getWidth]}]
        lappend instances $inst
    }
    foreach row [list $lower $upper] x0 $starts width $widths {
        dict lappend taken [$row getName] [list $x0 [expr {$x0 + $width}]]
    }
    return $instances
}

# ----------------------------------------------------------------------
# Ties and clock
# ----------------------------------------------------------------------

proc spare_signal_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "spares: no instance $inst_name" }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "spares: no port $name" }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} { error "spares: $name has no net" }
    return $net
}

# Ties every input of the cluster, puts the flops on the clock and the
# scan enable, and keeps the gates and ties from repair. SI and QN stay
# open for the chain stitch.
proc connect_spare_cluster {prefix instances clock enable} {
    global spare_tied_high
    set block [ord::get_db_block]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach inst $instances {
        set name [string range [$inst getName] [string length $prefix]+1 end]
        switch -glob -- [[$inst getMaster] getName] {
            TIELO* { [$inst findITerm L] connect $low }
            TIEHI* { [$inst findITerm H] connect $high }
            SDFH* {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $enable
                [$inst findITerm CLK] connect $clock
            }
            default {
                set tie [expr {$name in $spare_tied_high ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# Places and connects every cluster, and writes the list that the final
# check compares against.
proc add_spare_clusters {clusters rows record} {
    global spare_clock scan_enable
    set clock  [spare_signal_net $spare_clock]
    set enable [spare_signal_net $scan_enable]
    set taken  [spare_taken $rows [spare_keepouts]]
    set dbu    [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

    set channel [open $record w]
    set count 0
    dict for {region centres} $clusters {
        set number 0
        foreach centre $centres {
            set prefix spare_${region}_$number
            set instances [place_spare_cluster $prefix $centre $rows taken]
            connect_spare_cluster $prefix $instances $clock $enable
            foreach inst $instances {
                lassign [$inst getLocation] x y
                puts $channel [format "%-24s %-22s %9.3f %9.3f %s" [$inst getName] \
                    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
                incr count
            }
            incr number
        }
    }
    close $channel
    return $count
}

# Flops take their dont-touch only once the tree is built, since the tree
# builder cannot take a dont-touch sink.
proc protect_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Compares the spares of the open database with the list written when
# they were placed: name, master, place and orientation, fixed and
# dont-touch, every tied input on its own cluster's tie, and the flops'
# clock, enable and chain pins connected. Returns the failures.
proc check_spares {record} {
    global spare_tied_high
    set block [ord::get_db_block]
    set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set failures {}
    set expected {}

    set channel [open $record]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 5} { lappend failures "cannot read '$line' in $record"; continue }
        lassign $line name master x y orient
        dict set expected $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend failures "$name is gone"; continue }
        if {[[$inst getMaster] getName] ne $master} {
            lappend failures "$name is [[$inst getMaster] getName], not $master"
        }
        lassign [$inst getLocation] at_x at_y
        if {abs($at_x / $dbu - $x) > 1e-3 || abs($at_y / $dbu - $y) > 1e-3 || [$inst getOrient] ne $orient} {
            lappend failures [format "%s moved to %.3f %.3f %s" $name [expr {$at_x / $dbu}] [expr {$at_y / $dbu}] [$inst getOrient]]
        }
        if {![$inst isFixed]} { lappend failures "$name is [$inst getPlacementStatus], not fixed" }
        if {![$inst isDoNotTouch]} { lappend failures "$name is not dont-touch" }

        regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_(.*)$} $name -> prefix cell
        if {[string match SDFH* $master]} {
            set pins {D low CLK any SE any SI any QN any}
        } elseif {[string match TIE* $master]} {
            continue
        } else {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins [[$iterm getMTerm] getName] [expr {$cell in $spare_tied_high ? "high" : "low"}]
                }
            }
        }
        foreach {pin want} $pins {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { lappend failures "$name/$pin is open"; continue }
            if {$want ne "any" && [$net getName] ne "${prefix}_$want"} {
                lappend failures "$name/$pin is on [$net getName], not ${prefix}_$want"
            }
        }
    }
    close $channel

    if {![dict size $expected]} { lappend failures "no spares listed in $record" }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
            lappend failures "[$inst getName] is not in $record"
        }
    }
    return $failures
}
