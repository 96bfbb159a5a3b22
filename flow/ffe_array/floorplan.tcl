# ----------------------------------------------------------------------
# floorplan.tcl: die, tile placement, keep-out and rows
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_libraries
read_verilog $netlist
link_design $design
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}

# ----------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Rows stay only in the spine and the two edge bands, one row clear of
# each tile row so that the edge rails meet the straps, and one row clear
# of the die edge, where the sample ports stand. The channels carry no
# cells, because rows that narrow beside a macro get no taps.
set row_height [dict get $floorplan row_height]
set row_spans [list [list $spine_low $spine_high] $band_south $band_north]
foreach row [$block getRows] {
    set row_y [expr {[[$row getBBox] yMin] / double($dbu)}]
    set kept 0
    foreach span $row_spans {
        lassign $span low high
        if {$row_y > $low + $row_height - 1e-6 && $row_y < $high - 2 * $row_height + 1e-6} { set kept 1 }
    }
    if {!$kept} { odb::dbRow_destroy $row }
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# South row R0 and north row MX, west to east, every tile edge on the M8
# pattern's repeat of half a strap period
dict for {lane origin} $origins {
    lassign $origin x y orientation
    set instance [$block findInst u_lane$lane]
    if {$instance eq "NULL"} { error "floorplan: no instance u_lane$lane" }
    $instance setOrient $orientation
    $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $instance setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout -layer $layer
}
create_blockage -region $keepout_guard

# The blockage alone leaves its rows whole, and taps would land in it, so
# each row across the guarded keep-out is split at its edges.
lassign $keepout_guard guard_x0 guard_y0 guard_x1 guard_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($guard_y0 * $dbu) || [$box yMin] >= round($guard_y1 * $dbu)} continue
    set name        [$row getName]
    set row_site    [$row getSite]
    set orientation [$row getOrient]
    set step        [$row getSpacing]
    set row_sites   [$row getSiteCount]
    set west_sites  [expr {int(floor(($guard_x0 * $dbu - [$box xMin]) / $step))}]
    set east_skip   [expr {int(ceil(($guard_x1 * $dbu - [$box xMin]) / $step))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orientation \
        HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $row_site [expr {[$box xMin] + $east_skip * $step}] \
        [$box yMin] $orientation HORIZONTAL [expr {$row_sites - $east_skip}] $step
}

# ----------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------

# The bands hold the sample port buffers alone. Soft blockages keep the
# global placer's cells out of them, where they could reach the spine
# only through the channels. A hard blockage would fail the legality
# check on the taps and buffers inside it.
foreach span [list $band_south $band_north] {
    create_blockage -soft -region [list 0 [lindex $span 0] $die_width [lindex $span 1]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

save_stage 1_floorplan
puts [format "1_floorplan: die %.3f x %.3f um, tile %.3f x %.3f, channel %.3f, margin %.3f, spine %.3f, bands %.3f" \
    $die_width $die_height $tile_width $tile_height $channel $margin $spine $band]
