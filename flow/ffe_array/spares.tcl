# ----------------------------------------------------------------------
# spares.tcl: spare cell clusters in the spine before placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
open_stage 4_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}

# ----------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------

# Each lane's spine logic packs against the east end of its guide, on
# the side of the east end's units, so its cluster stands an inset from
# that end: the tile's east edge, the keep-out's guard or the east end.
set middle [expr {($spine_low + $spine_high) / 2}]
set east_x [expr {$die_width - $east_end_min}]
lassign $keepout_guard guard_x0 guard_y0 guard_x1 guard_y1
set clusters {}
dict for {lane origin} $origins {
    set tile_x [lindex $origin 0]
    set low  [expr {$lane < 4 ? $spine_low : $middle}]
    set high [expr {$lane < 4 ? $middle : $spine_high}]
    set limit [expr {min($tile_x + $tile_width, $east_x)}]
    if {$guard_x0 > $tile_x && $guard_x0 < $limit && $guard_y0 < $high && $guard_y1 > $low} {
        set limit $guard_x0
    }
    dict set clusters lane$lane [list [list [expr {$limit - $spare_lane_inset}] [expr {($low + $high) / 2}]]]
}
set clusters [dict create {*}[lsort -stride 2 -index 0 $clusters]]

# East end
lassign $spare_east_grid columns rows
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$east_x + ($column + 0.5) * $east_end_min / $columns}] \
                              [expr {$spine_low + ($row + 0.5) * $spine / $rows}]]
    }
}
dict set clusters east $centres

# ----------------------------------------------------------------------
# Placement in the spine rows
# ----------------------------------------------------------------------

set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($spine_low * $dbu) && [$box yMax] <= round($spine_high * $dbu)} {
        lappend spine_rows $row
    }
}

file mkdir $build_dir/reports
set count [add_spare_clusters $clusters $spine_rows $build_dir/reports/4_spares.cells]
dict for {region centres} $clusters {
    foreach centre $centres {
        puts [format "4_spares: %-6s centre %7.2f %7.2f um" $region {*}$centre]
    }
}
puts "4_spares: $count spare cells in [spare_clusters_total $clusters] clusters"

report_stage 4_spares 0
save_stage 4_spares {def}
