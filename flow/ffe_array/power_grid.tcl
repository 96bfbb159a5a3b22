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
# pdngen runs, obstructions over both tile rows keep the spine's own M5
# to M7 straps out of the tiles, the channels and the margins.
set row_guards {}
foreach span [list [list 0 $spine_low] [list $spine_high $die_height]] {
    foreach layer {M5 M6 M7} {
        lappend row_guards [create_obstruction -layer $layer \
            -region [list 0 [lindex $span 0] $die_width [lindex $span 1]]]
    }
}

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
