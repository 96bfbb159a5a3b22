# ----------------------------------------------------------------------
# geometry.tcl: die, tile origins, keep-out and bumps from the tile size
# ----------------------------------------------------------------------

# Plain Tcl, so that the bump map and the checks can use it outside the
# layout tool.

proc tile_size_from_lef {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set macro [string first "MACRO ffe_lane" $text]
    if {$macro < 0} { error "geometry: no MACRO ffe_lane in $path" }
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $macro end] -> width height]} {
        error "geometry: no SIZE for ffe_lane in $path"
    }
    list $width $height
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

proc array_geometry {tile_width tile_height} {
    global floorplan
    set period  [dict get $floorplan strap_period]
    set pitch   [dict get $floorplan bump_pitch]
    set keepout [dict get $floorplan keepout_size]
    set gap     [dict get $floorplan keepout_gap]

    # Tile pitch and origins on the M5 track pitch, since the tile pins
    # lie on the tile's own M5 tracks and must meet the top's. The channel
    # stays within its limit.
    set grid [dict get $floorplan tile_grid]
    set tile_pitch [snap_down [expr {$tile_width + [dict get $floorplan channel_max]}] $grid]
    set channel [expr {$tile_pitch - $tile_width}]

    # Spine: gap, keep-out and corridor, in whole strap periods
    set spine [snap_up [expr {$gap + $keepout + [dict get $floorplan corridor_min]}] $period]

    # The keep-out centre is the die centre in x, so the bump columns at
    # half a pitch either side of it lie symmetric on the die whatever the
    # margin, and the margin is only the room for the east edge pins.
    set rows_width [expr {3 * $tile_pitch + $tile_width}]
    set margin [snap_up [dict get $floorplan edge_margin] $grid]
    set die_width [expr {$rows_width + 2 * $margin}]

    # A band of port buffer rows lies between each tile row and its die edge.
    set band [dict get $floorplan band_height]
    set spine_low [expr {$band + $tile_height}]
    set spine_high [expr {$spine_low + $spine}]
    set die_height [expr {$spine_high + $tile_height + $band}]

    set origins {}
    foreach lane {0 1 2 3} {
        set x [expr {$margin + $lane * $tile_pitch}]
        dict set origins $lane       [list $x $band R0]
        dict set origins [expr {$lane + 4}] [list $x $spine_high MX]
    }

    set keepout_x [expr {$margin + $tile_pitch + $tile_width + $channel / 2}]
    set keepout_y [expr {$spine_low + $gap + $keepout / 2}]
    set half [expr {$keepout / 2}]
    set guard [expr {$half + [dict get $floorplan keepout_halo]}]

    dict create \
        tile_width  $tile_width  tile_height $tile_height \
        tile_pitch  $tile_pitch  channel     $channel \
        margin      $margin      spine       $spine \
        die_width   $die_width   die_height  $die_height \
        spine_low   $spine_low   spine_high  $spine_high \
        band        $band \
        band_south  [list 0.0 $band] \
        band_north  [list [expr {$die_height - $band}] $die_height] \
        origins     $origins \
        keepout_x   $keepout_x   keepout_y   $keepout_y \
        keepout     [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                          [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]] \
        keepout_guard [list [expr {$keepout_x - $guard}] [expr {$keepout_y - $guard}] \
                            [expr {$keepout_x + $guard}] [expr {$keepout_y + $guard}]]
}

# The same from the tile master of the open database, inside the layout
# tool
proc layout_geometry {} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set tile [[ord::get_db] findMaster ffe_lane]
    if {$tile eq "NULL"} { error "geometry: no master ffe_lane" }
    array_geometry [expr {[$tile getWidth] / $dbu}] [expr {[$tile getHeight] / $dbu}]
}

# Bumps on the pitch, one row on the keep-out centre line and the keep-out
# centre midway between two columns. The bump just west of the keep-out is
# VDD, and nets alternate along rows and columns. Returns a list of
# {name net x y role}, role pll or array.
proc bump_map {geometry} {
    global floorplan
    set pitch [dict get $floorplan bump_pitch]
    set pad   [dict get $floorplan bump_pad]
    set x0 [expr {[dict get $geometry keepout_x] - $pitch / 2}]
    set y0 [dict get $geometry keepout_y]
    set low_column [expr {int(ceil(($pad / 2 - $x0) / $pitch - 1e-9))}]
    set high_column [expr {int(floor(([dict get $geometry die_width] - $pad / 2 - $x0) / $pitch + 1e-9))}]
    set low_row [expr {int(ceil(($pad / 2 - $y0) / $pitch - 1e-9))}]
    set high_row [expr {int(floor(([dict get $geometry die_height] - $pad / 2 - $y0) / $pitch + 1e-9))}]
    set bumps {}
    for {set row $low_row} {$row <= $high_row} {incr row} {
        for {set column $low_column} {$column <= $high_column} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            set role [expr {$row == 0 && ($column == 0 || $column == 1) ? "pll" : "array"}]
            set name "B[expr {$row - $low_row}]_[expr {$column - $low_column}]"
            lappend bumps [list $name $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $role]
        }
    }
    return $bumps
}
