# ----------------------------------------------------------------------
# pins.tcl: sample pins over the tiles, clock pin, east edge pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source flow/common/setup.tcl
open_stage 3_power_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}

# ----------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------

# Each sample port is drawn as exactly its tile pin's shape, on the die
# edge. The tile's abstract closes every layer over the tile, so a port
# that reached past the tile pin would cut into that obstruction.
foreach lane {0 1 2 3 4 5 6 7} {
    set instance [$block findInst u_lane$lane]
    foreach iterm [$instance getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^adc_(data\[\d+\]|valid)$} $name]} continue
        set port [string map [list adc_data "adc_data_$lane" adc_valid "adc_valid_$lane"] $name]
        set shape [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[[lindex [$shape getGeometry] 0] getTechLayer] getName]
        set pin_box [$iterm getBBox]
        set width  [expr {[$pin_box dx] / double($dbu)}]
        set height [expr {[$pin_box dy] / double($dbu)}]
        set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $layer -location [list $center_x $center_y] \
            -pin_size [list $width $height]
    }
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The PLL drives clk from inside the keep-out, so the port sits on the
# keep-out's north edge, facing the corridor where the trunk starts. It
# stands off the obstruction by two tracks of its layer, on the nearest
# track west of the keep-out's centre.
set layer [[ord::get_db_tech] findLayer $clock_layer]
set layer_width [expr {[$layer getWidth] / double($dbu)}]
set pitch [expr {[$layer getPitch] / double($dbu)}]
set standoff [expr {2 * $pitch}]
set first_track [expr {[lindex [[$block findTrackGrid $layer] getGridX] 0] / double($dbu)}]
set clock_x [expr {$first_track + [snap_down [expr {$keepout_x - $first_track}] $pitch]}]
place_pin -pin_name clk -layer $clock_layer \
    -location [list $clock_x [expr {[lindex $keepout 3] + $standoff + $pin_length / 2}]] \
    -pin_size [list $layer_width $pin_length]

# ----------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------

set east_ports [get_ports {pcs_data[*] pcs_valid[*] cfg_* rst_n scan_clk test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$spine_low + 1}]-[expr {$spine_high - 1}]
place_pins -hor_layers $east_layers -ver_layers $clock_layer -min_distance 2 -min_distance_in_tracks

save_stage 4_pins {def}
puts "4_pins: [llength [$block getBTerms]] ports placed"
