# ----------------------------------------------------------------------
# global_place.tcl: placement guides and global placement of the spine
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
open_stage 4_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}

# ----------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------

proc matching {patterns} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$instance getName]]} { lappend found $instance; break }
        }
    }
    return $found
}

proc cell_area {instances} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set area 0.0
    foreach instance $instances {
        set master [$instance getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Global placement keeps the members of a guide inside its box, and other
# cells may still use the room.
proc add_guide {name box instances} {
    global guide_type
    if {![llength $instances]} { error "global_place: guide $name matches no instance" }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $guide_type
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach instance $instances { $region addInst $instance }
    puts [format "guide %-10s %5d cells %8.1f um2 in %8.1f um2" $name [llength $instances] \
        [cell_area $instances] [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]]
}

# The decoder, register bank, supervisor, aligner and reset synchronizer
# sit at the east end beside the pcs_, cfg_ and rst_n pins, which their
# port budgets need. The end is as wide as its cells need at the guide
# density. The top reset register stays free, because it reaches every
# lane and is best placed among its loads.
set east_end [matching {u_decoder.* u_top_regs.* u_supervisor.* u_aligner.* u_reset_sync.*}]
set east_width [expr {max($east_end_min, [cell_area $east_end] / $guide_density / $spine)}]
set east_x [snap_down [expr {$die_width - $east_width}] [dict get $floorplan site_width]]
add_guide east_end [list $east_x $spine_low $die_width $spine_high] $east_end

# Each lane's spine registers, statistics and reset register lie under
# its tile, so the tile paths keep to the 60 um of wire that the tile's
# port budgets leave. The south lanes take the south half of the spine
# and the north lanes the north half.
set middle [expr {($spine_low + $spine_high) / 2}]
dict for {lane origin} $origins {
    lassign $origin x y orientation
    set x1 [expr {min($x + $tile_width, $east_x)}]
    set box [expr {$lane < 4 ? [list $x $spine_low $x1 $middle] : [list $x $middle $x1 $spine_high]}]
    add_guide lane$lane $box [matching [list u_spine$lane.*]]
}

# clock_mux sits beside the clock port, where the trunk starts.
set clock_box [list [expr {$keepout_x - 5}] [lindex $keepout_guard 3] \
                    [expr {$keepout_x + 5}] [expr {[lindex $keepout_guard 3] + 4}]]
add_guide clock_mux $clock_box [matching {u_clock_mux.*}]

# Cells that synthesis left at the top level, such as the glue between
# the units, join the guide that most of their neighbours belong to.
# Otherwise they are placed apart from every guide and drift to the die
# centre.
set free {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] ne "CORE" || [string match TAP* [$instance getName]]} continue
    if {[$instance getRegion] eq "NULL" && ![$master isSequential]} { lappend free $instance }
}
set joined 0
for {set round 0} {$round < 4 && [llength $free]} {incr round} {
    set left {}
    foreach instance $free {
        set votes {}
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set region [[$other getInst] getRegion]
                if {$region ne "NULL" && [$region getName] ne "bands"} { dict incr votes [$region getName] }
            }
        }
        if {![dict size $votes]} { lappend left $instance; continue }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [$block findRegion $best] addInst $instance
        incr joined
    }
    set free $left
}
puts "global_place: $joined top-level cells joined a guide, [llength $free] left free"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

report_stage 5_global_place
save_stage 5_global_place
