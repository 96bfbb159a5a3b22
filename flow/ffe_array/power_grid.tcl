# ----------------------------------------------------------------------
# power_grid.tcl: spine grid, M8/M9 mesh and tile connections
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source flow/common/setup.tcl
open_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# PLL pads
# ----------------------------------------------------------------------

# The two PLL bumps feed only the PLL, so the array's M8 and M9 keep clear
# of both pads and of the keep-out between them.
set pitch [dict get $floorplan bump_pitch]
set reach [expr {$pitch / 2 + [dict get $floorplan bump_pad] / 2 + $pll_clearance}]
set rise  [expr {[dict get $floorplan bump_pad] / 2 + $pll_clearance}]
set pll_region [list [expr {$keepout_x - $reach}] [expr {$keepout_y - $rise}] \
                     [expr {$keepout_x + $reach}] [expr {$keepout_y + $rise}]]
create_obstruction -region $pll_region -layer M8
create_obstruction -region $pll_region -layer M9

# ----------------------------------------------------------------------
# Spine grid and mesh
# ----------------------------------------------------------------------

# The core area spans the die, so that the mesh covers the tiles. While
# pdngen runs, obstructions over both tile rows keep the M5 to M7 straps
# of the spine and the bands out of the tiles, the channels and the
# margins.
set row_guards {}
foreach span [list [list $band $spine_low] [list $spine_high [lindex $band_north 0]]] {
    foreach layer {M5 M6 M7} {
        lappend row_guards [create_obstruction -layer $layer \
            -region [list 0 [lindex $span 0] $die_width [lindex $span 1]]]
    }
}

# Each sample port reaches its buffer and the buffer its tile pin on the
# pin's own M5 track, so the band's M5 straps are cut over every column
# of sample pins.
set column_reach 0.3
set columns {}
foreach lane {0 1 2 3} {
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
        if {![string match adc_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend columns [list [expr {$center - $column_reach}] [expr {$center + $column_reach}]]
    }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
    lassign $column low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
        lappend merged $column
    }
}
foreach column $merged {
    foreach span [list $band_south $band_north] {
        lappend row_guards [create_obstruction -layer M5 \
            -region [list [lindex $column 0] [lindex $span 0] [lindex $column 1] [lindex $span 1]]]
    }
}
puts "power_grid: M5 cut over [llength $merged] sample pin columns in each band"

define_pdn_grid -name array -voltage_domains CORE
add_pdn_stripe -grid array -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid array -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    set options [list -width [dict get $strap width] -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
    if {[dict exists $strap spacing]} { lappend options -spacing [dict get $strap spacing] }
    add_pdn_stripe -grid array -layer $layer {*}$options
}

# M8 VDD on whole and half strap periods from the die origin and VSS on
# the quarters between. The pattern is its own mirror image about any
# whole period, which the north row's tile origins are. It starts on the
# first VSS strap, so that no strap lies on a die edge.
set period [dict get $floorplan strap_period]
add_pdn_stripe -grid array -layer M8 -width $m8_width -pitch [expr {$period / 2}] \
    -spacing [expr {$period / 4 - $m8_width}] -offset [expr {$period / 4}] \
    -starts_with GROUND -extend_to_boundary

# M9 pairs, VDD to the west, with one pair under each bump column
set first_column [expr {$keepout_x - $pitch / 2 - $pitch * floor(($keepout_x - $pitch / 2) / $pitch)}]
add_pdn_stripe -grid array -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {2 * $m9_pair_offset - $m9_width}] \
    -offset [expr {fmod($first_column - $m9_pair_offset, $m9_pitch)}] -starts_with POWER -extend_to_boundary

add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid array -layers {M7 M8}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells ffe_lane -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
foreach guard $row_guards { odb::dbObstruction_destroy $guard }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power_grid
puts "3_power_grid: VDD and VSS connected"
