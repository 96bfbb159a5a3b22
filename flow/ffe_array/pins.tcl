# ----------------------------------------------------------------------
# pins.tcl: sample ports and buffers, clock pin, east edge pins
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
# Sample port buffers
# ----------------------------------------------------------------------

# Band rows by side, nearest the tile first
set band_rows {south {} north {}}
foreach row [$block getRows] {
    set row_y [expr {[[$row getBBox] yMin] / double($dbu)}]
    if {$row_y < [lindex $band_south 1]} {
        dict lappend band_rows south [list $row_y $row]
    } elseif {$row_y >= [lindex $band_north 0]} {
        dict lappend band_rows north [list $row_y $row]
    }
}
dict set band_rows south [lmap entry [lsort -real -decreasing -index 0 [dict get $band_rows south]] { lindex $entry 1 }]
dict set band_rows north [lmap entry [lsort -real -increasing -index 0 [dict get $band_rows north]] { lindex $entry 1 }]

# Room already taken in each band row, by the taps and end caps
set taken {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$instance getBBox]
    foreach row [concat {*}[dict values $band_rows]] {
        set row_box [$row getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}

proc is_free {spans x0 x1} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Each buffer is centred under its tile pin in the band row nearest the
# tile that has room, within two sites. The pins of a bus lie two M5
# tracks apart, closer than a buffer is wide, so neighbours step out to
# the rows nearer the die edge.
set buffer_width [[[ord::get_db] findMaster $port_buffer_cell] getWidth]
set shifts {0 -1 1 -2 2}
set buffers 0
foreach lane {0 1 2 3 4 5 6 7} {
    set side [expr {$lane < 4 ? "south" : "north"}]
    set tile [$block findInst u_lane$lane]
    foreach iterm [$tile getITerms] {
        set bit [[$iterm getMTerm] getName]
        if {![regexp {^adc_(data\[\d+\]|valid)$} $bit]} continue
        set port [string map [list adc_data "adc_data_$lane" adc_valid "adc_valid_$lane"] $bit]
        set pin_box [$iterm getBBox]
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

        set spot {}
        foreach row [dict get $band_rows $side] {
            set row_box [$row getBBox]
            set step [$row getSpacing]
            set first [expr {[$row_box xMin] + round(($center - $buffer_width / 2.0 - [$row_box xMin]) / double($step)) * $step}]
            foreach shift $shifts {
                set x0 [expr {$first + $shift * $step}]
                set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
                if {[is_free $spans $x0 [expr {$x0 + $buffer_width}]]} {
                    set spot [list $row $x0]
                    break
                }
            }
            if {[llength $spot]} break
        }
        if {![llength $spot]} { error "pins: no room in the $side band for the buffer of $port" }
        lassign $spot row x0
        dict lappend taken [$row getName] [list $x0 [expr {$x0 + $buffer_width}]]

        set name [string map {[ _ ] {}} $port]_port
        set row_y [[$row getBBox] yMin]
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
            -location [list [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net]
        set instance [$block findInst [get_full_name $buffer]]
        $instance rename $name
        $instance setOrient [$row getOrient]
        $instance setLocation $x0 $row_y
        $instance setPlacementStatus FIRM
        $instance setDoNotTouch 1
        foreach pin {A Y} {
            set net [[$instance findITerm $pin] getNet]
            if {$pin eq "Y" && ![llength [$net getBTerms]]} { $net rename ${name}_net }
            $net setDoNotTouch 1
        }
        incr buffers
    }
}

# The bands are also a region of the buffers alone, which keeps repair
# cells out of them at every legalisation after the soft blockage has
# done its work in global placement.
set fence [odb::dbRegion_create $block bands]
$fence setRegionType EXCLUSIVE
foreach span [list $band_south $band_north] {
    lassign [lmap value $span { expr {round($value * $dbu)} }] low high
    odb::dbBox_create $fence 0 $low [expr {round($die_width * $dbu)}] $high
}
foreach instance [$block getInsts] {
    if {[string match adc_*_port [$instance getName]]} { $fence addInst $instance }
}

# The sample port stands on the die edge on its tile pin's track.
set layer [[ord::get_db_tech] findLayer M5]
set layer_width [expr {[$layer getWidth] / double($dbu)}]
foreach lane {0 1 2 3 4 5 6 7} {
    set tile [$block findInst u_lane$lane]
    set edge_y [expr {$lane < 4 ? $pin_length / 2 : $die_height - $pin_length / 2}]
    foreach iterm [$tile getITerms] {
        set bit [[$iterm getMTerm] getName]
        if {![regexp {^adc_(data\[\d+\]|valid)$} $bit]} continue
        set port [string map [list adc_data "adc_data_$lane" adc_valid "adc_valid_$lane"] $bit]
        set pin_box [$iterm getBBox]
        place_pin -pin_name $port -layer M5 \
            -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $edge_y] \
            -pin_size [list $layer_width $pin_length]
    }
}
puts "pins: $buffers sample port buffers in the bands"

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

# The east pins stand where the pin placer put them in release 1.4, from
# a table of that layout. The placer's result follows the netlist, and a
# base-layer release keeps every pin.
set east_ports [lmap port [get_ports {pcs_data[*] pcs_valid[*] cfg_* rst_n scan_clk test_mode scan_en scan_in[*] scan_out[*]}] {
    get_full_name $port
}]
set channel [open $east_pin_table]
set placed {}
foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line] || [string match port\t* $line]} continue
    lassign [split $line \t] port layer x0 y0 x1 y1
    if {$port ni $east_ports} { error "pins: $east_pin_table names $port, which is no east port" }
    set bterm [$block findBTerm $port]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    lappend placed $port
}
close $channel
foreach port $east_ports {
    if {$port ni $placed} { error "pins: $east_pin_table has no row for $port" }
}

save_stage 4_pins {def}
puts "4_pins: [llength [$block getBTerms]] ports placed"
