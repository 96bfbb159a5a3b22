# ----------------------------------------------------------------------
# spare_map.tcl: spare clusters, their area and reach
# ----------------------------------------------------------------------

# A copy of the tile's final DEF with every spare renamed fails with:
#   FAIL no spare_* cells in .../no_spares.def

set level $::env(MAP_LEVEL)
set def   $::env(MAP_DEF)
set table $::env(MAP_TABLE)
set label [expr {[info exists ::env(MAP_SOURCE)] ? $::env(MAP_SOURCE) : $def}]
set run   ""
if {[info exists ::env(MAP_RUN)]} { set run $::env(MAP_RUN) }

source flow/$level/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "ffe_array"} {
    source flow/ffe_array/geometry.tcl
    read_lef $tile_lef
}
read_def $def

set block    [ord::get_db_block]
set dbu      [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}
proc fail {text} { lappend ::failures $text }

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inside {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

# Clock buffers are the drivers of clock nets, and of the top's own
# trunk, whose nets are named clock_*.
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clock_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

set clusters   {}
set spare_area 0.0
set spares     0
set logic_area 0.0
set logic      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+)$} $name -> region number cell]} {
            fail "spare name $name does not read as spare_<region>_<n>_<cell>"
            continue
        }
        dict lappend clusters ${region}_$number $inst
        set spare_area [expr {$spare_area + [area_of $inst]}]
        incr spares
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set logic_area [expr {$logic_area + [area_of $inst]}]
    if {![dict exists $clock_drivers $name]} { lappend logic [list $name {*}[centre_of $inst]] }
}
if {!$spares} { fail "no spare_* cells in $def" }
if {![llength $logic]} { fail "no logic cells in $def" }

# Every cluster holds the whole mix.
set mix [lsort [lmap {name master row} $spare_cells { set name }]]
set centres {}
dict for {cluster members} $clusters {
    set cells [lsort [lmap inst $members { regsub {^spare_[a-z]+[0-9]*_[0-9]+_} [$inst getName] {} }]]
    if {$cells ne $mix} { fail "cluster $cluster holds {$cells}, not {$mix}" }
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# Areas judged, each by cell centre
set die [$block getDieArea]
set whole [list [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]]
if {$level eq "ffe_lane"} {
    set areas [list tile $whole band $spare_band_boxes]
} else {
    set geometry [layout_geometry]
    set areas [list spine [list [list 0 [dict get $geometry spine_low] \
        [dict get $geometry die_width] [dict get $geometry spine_high]]]]
}

# Worst Manhattan distance from a logic cell's centre to the nearest
# cluster centre in each area: distance, cell, cluster and cell count
set reach {}
foreach {area boxes} $areas { dict set reach $area {0.0 - - 0} }
if {[dict size $centres]} {
    foreach entry $logic {
        lassign $entry name x y
        set best Inf
        dict for {cluster centre} $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $best} { set best $distance; set nearest $cluster }
        }
        foreach {area boxes} $areas {
            if {![inside [list $x $y] $boxes]} continue
            lassign [dict get $reach $area] worst cell cluster count
            incr count
            if {$best > $worst} { set worst $best; set cell $name; set cluster $nearest }
            dict set reach $area [list $worst $cell $cluster $count]
        }
    }
}
foreach {area boxes} $areas {
    if {[dict size $centres] && [lindex [dict get $reach $area] 3] == 0} { fail "no logic cells in the $area area" }
}

# ----------------------------------------------------------------------
# Report and table
# ----------------------------------------------------------------------

set share [expr {$spare_area + $logic_area > 0 ? $spare_area / ($spare_area + $logic_area) : 0.0}]
set regions {}
dict for {cluster centre} $centres { dict incr regions [regsub {[0-9]*_[0-9]+$} $cluster {}] }

puts [format "spare_map: %s, %d clusters, %d cells, %.2f um2, %.2f%% of cell area" \
    [file tail $def] [dict size $centres] $spares $spare_area [expr {100 * $share}]]
dict for {area entry} $reach {
    lassign $entry worst cell cluster count
    puts [format "spare_map: %-6s worst %5.1f um from %s to spare_%s, %d logic cells" $area $worst $cell $cluster $count]
}

if {![llength $failures]} {
    set title [expr {$level eq "ffe_lane" ? "the tile" : "the top"}]
    set suffix [expr {$run eq "" ? "" : ", run $run"}]
    set channel [open $table w]
    puts $channel ".. Generated by tests/flow/spare_map.tcl from $label"
    puts $channel "   (make spare-map). Do not edit."
    puts $channel ""
    puts $channel ".. table:: Spare cells of $title$suffix"
    puts $channel ""
    set rows {}
    lappend rows [list Clusters [join [lmap {region count} $regions { string cat "$region $count" }] ", "]]
    lappend rows [list "Spare cells" $spares]
    lappend rows [list "Spare cell area" [format "%.2f um2" $spare_area]]
    lappend rows [list "Share of cell area" [format "%.2f%%" [expr {100 * $share}]]]
    dict for {area entry} $reach {
        lappend rows [list "Worst distance, $area" [format "%.1f um" [lindex $entry 0]]]
    }
    set rule "   ======================  ==============================="
    puts $channel $rule
    puts $channel [format "   %-22s  %s" Quantity Value]
    puts $channel $rule
    foreach row $rows { puts $channel [format "   %-22s  %s" {*}$row] }
    puts $channel $rule
    puts $channel ""
    puts $channel ".. table:: Cluster centres of $title in um$suffix"
    puts $channel ""
    set rule "   ====================  =======  ======="
    puts $channel $rule
    puts $channel [format "   %-20s  %7s  %7s" Cluster x y]
    puts $channel $rule
    foreach cluster [lsort -dictionary [dict keys $centres]] {
        lassign [dict get $centres $cluster] x y
        puts $channel [format "   %-20s  %7.2f  %7.2f" "``spare_$cluster``" $x $y]
    }
    puts $channel $rule
    close $channel
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "spare_map: [llength $failures] failures"
    exit 1
}
puts "spare_map: pass, wrote $table"
