# ----------------------------------------------------------------------
# check_array.tcl: top floorplan, grid and pin targets
# ----------------------------------------------------------------------

# Runs on a DEF of the top from the pin stage on, with CHECK_CHAINS set
# once the chains are stitched.

source flow/ffe_array/settings.tcl
source flow/ffe_array/geometry.tcl

set def $::env(CHECK_DEF)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $def

set block    [ord::get_db_block]
set dbu      [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}
proc fail {text} { lappend ::failures $text }
proc near {a b {tolerance 0.002}} { expr {abs($a - $b) <= $tolerance} }
proc um {value} { expr {$value / $::dbu} }

set tile [[ord::get_db] findMaster ffe_lane]
set geometry [array_geometry [um [$tile getWidth]] [um [$tile getHeight]]]
set period [dict get $floorplan strap_period]

# M8 repeats every half period, VDD on whole and half periods and VSS on
# the quarters between.
set repeat [expr {$period / 2}]
proc on_grid {value grid} { expr {abs($value / $grid - round($value / $grid)) < 1e-6} }

# ----------------------------------------------------------------------
# Die and tiles
# ----------------------------------------------------------------------

set die [$block getDieArea]
if {![near [um [$die xMax]] [dict get $geometry die_width]] || ![near [um [$die yMax]] [dict get $geometry die_height]]} {
    fail "die [um [$die xMax]] x [um [$die yMax]] um, expected [dict get $geometry die_width] x [dict get $geometry die_height]"
}
foreach length {tile_height spine} {
    if {![on_grid [dict get $geometry $length] $period]} { fail "$length is not a whole number of $period um periods" }
}
if {![on_grid [dict get $geometry band] $repeat]} { fail "band is not a whole number of $repeat um M8 repeats" }

set tiles {}
foreach lane {0 1 2 3 4 5 6 7} {
    set instance [$block findInst u_lane$lane]
    if {$instance eq "NULL"} { fail "no instance u_lane$lane"; continue }
    set box [$instance getBBox]
    dict set tiles $lane [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set expected [expr {$lane < 4 ? "R0" : "MX"}]
    if {[$instance getOrient] ne $expected} {
        fail "u_lane$lane has orientation [$instance getOrient], expected $expected"
    }
    if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "u_lane$lane is not fixed"
    }
    set row_y [expr {$lane < 4 ? [dict get $geometry band] : [dict get $geometry spine_high]}]
    if {![near [um [$box yMin]] $row_y]} { fail "u_lane$lane starts at y [um [$box yMin]], expected $row_y" }
    if {![on_grid [um [$box yMin]] $repeat] || ![on_grid [um [$box yMax]] $repeat]} {
        fail "u_lane$lane edges lie off the $repeat um M8 repeat"
    }
}

# Lanes run west to east in each row, with channels at most the limit
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {![dict exists $tiles $west] || ![dict exists $tiles $east]} continue
        set channel [expr {[lindex [dict get $tiles $east] 0] - [lindex [dict get $tiles $west] 2]}]
        if {$channel <= 0} { fail "u_lane$east is not east of u_lane$west" }
        if {$channel > [dict get $floorplan channel_max] + 1e-6} {
            fail "channel between u_lane$west and u_lane$east is $channel um"
        }
    }
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

lassign [dict get $geometry keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign [dict get $tiles 1] - - lane1_east lane1_top
lassign [dict get $tiles 2] lane2_west
if {![near [expr {$keepout_x1 - $keepout_x0}] [dict get $floorplan keepout_size]]} { fail "keep-out is not [dict get $floorplan keepout_size] um wide" }
if {![near [expr {($keepout_x0 + $keepout_x1) / 2}] [expr {($lane1_east + $lane2_west) / 2}]]} {
    fail "keep-out is not centred on the channel between u_lane1 and u_lane2"
}
if {![near $keepout_y0 [expr {$lane1_top + [dict get $floorplan keepout_gap]}]]} {
    fail "keep-out is not [dict get $floorplan keepout_gap] um above the south row"
}

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $keepout_x0 + 1e-6 && [um [$box yMin]] <= $keepout_y0 + 1e-6 &&
        [um [$box xMax]] >= $keepout_x1 - 1e-6 && [um [$box yMax]] >= $keepout_y1 - 1e-6} { set covered 1 }
}
if {!$covered} { fail "no placement blockage covers the keep-out" }

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[near [um [$box xMin]] $keepout_x0] && [near [um [$box yMin]] $keepout_y0] &&
        [near [um [$box xMax]] $keepout_x1] && [near [um [$box yMax]] $keepout_y1]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} { fail "keep-out blocks layers {[lsort $blocked]}, expected M1 to M7" }

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $keepout_x0 && [um [$box xMin]] < $keepout_x1 &&
        [um [$box yMax]] > $keepout_y0 && [um [$box yMin]] < $keepout_y1} {
        fail "row [$row getName] runs through the keep-out"
    }
    set inside 0
    foreach span [list [list [dict get $geometry spine_low] [dict get $geometry spine_high]] \
                       [dict get $geometry band_south] [dict get $geometry band_north]] {
        if {[um [$box yMin]] >= [lindex $span 0] - 1e-6 && [um [$box yMax]] <= [lindex $span 1] + 1e-6} { set inside 1 }
    }
    if {!$inside} { fail "row [$row getName] lies outside the spine and the bands" }
}

# ----------------------------------------------------------------------
# Taps and edge bands
# ----------------------------------------------------------------------

set tapped {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $tap_cell} continue
    dict set tapped [lindex [$instance getLocation] 1] 1
}
foreach row [$block getRows] {
    if {![dict exists $tapped [[$row getBBox] yMin]]} { fail "row [$row getName] has no taps" }
}

# The bands hold the sample port buffers, taps and fill alone.
proc in_band {y0 y1} {
    foreach span [list [dict get $::geometry band_south] [dict get $::geometry band_north]] {
        if {$y0 >= [lindex $span 0] - 1e-6 && $y1 <= [lindex $span 1] + 1e-6} { return 1 }
    }
    return 0
}
foreach instance [$block getInsts] {
    if {![$instance isPlaced]} continue
    set box [$instance getBBox]
    if {![in_band [um [$box yMin]] [um [$box yMax]]]} continue
    set master [[$instance getMaster] getName]
    if {[string match adc_*_port [$instance getName]] || $master eq $tap_cell} continue
    set filler 0
    foreach pattern $fill_cells { if {[string match $pattern $master]} { set filler 1 } }
    if {!$filler} { fail "[$instance getName] ($master) lies in an edge band" }
}

# No spine pin of the south row may lie under the keep-out or its halo,
# where M1 to M7 are closed above it.
lassign [dict get $geometry keepout_guard] guard_x0 - guard_x1
foreach lane {0 1 2 3} {
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [string match adc_* $name]} continue
        set box [$iterm getBBox]
        if {[um [$box xMax]] > $guard_x0 && [um [$box xMin]] < $guard_x1} {
            fail "u_lane$lane/$name lies under the keep-out"
        }
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}

set die_width  [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {![llength $box]} { fail "port $name is not placed"; continue }
    lassign $box x0 y0 x1 y1 layer
    if {$layer in {M8 M9 Pad}} { fail "port $name is on $layer" }
    if {[regexp {^adc_(?:data|valid)_(\d)} $name -> lane]} {
        set edge_y [expr {$lane < 4 ? 0.0 : $die_height}]
        if {![near $y0 $edge_y] && ![near $y1 $edge_y]} { fail "port $name is not on the [expr {$lane < 4 ? "south" : "north"} ] edge" }
        set bit [string map [list "adc_data_$lane" adc_data "adc_valid_$lane" adc_valid] $name]
        set iterm [[$block findInst u_lane$lane] findITerm $bit]
        set tile_box [$iterm getBBox]
        set pin_x [um [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
        if {![near [expr {($x0 + $x1) / 2}] $pin_x 0.05]} {
            fail "port $name is not on the track of u_lane$lane/$bit"
        }

        # The port meets one buffer in its band, under the tile pin, and
        # that buffer drives the tile pin alone.
        set loads [[$bterm getNet] getITerms]
        set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            fail "port $name meets [llength $loads] pins, not one port buffer"
            continue
        }
        set buffer_box [$buffer getBBox]
        set band [dict get $geometry [expr {$lane < 4 ? "band_south" : "band_north"}]]
        if {[um [$buffer_box yMin]] < [lindex $band 0] - 1e-6 || [um [$buffer_box yMax]] > [lindex $band 1] + 1e-6} {
            fail "buffer [$buffer getName] of port $name is not in the [expr {$lane < 4 ? "south" : "north"}] band"
        }
        if {[um [$buffer_box xMax]] < $pin_x - 0.5 || [um [$buffer_box xMin]] > $pin_x + 0.5} {
            fail "buffer [$buffer getName] of port $name is not under u_lane$lane/$bit"
        }
        set output [[$buffer findITerm Y] getNet]
        set driven {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend driven [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
        if {$driven ne [list u_lane$lane/$bit]} {
            fail "buffer [$buffer getName] of port $name drives {$driven}, not u_lane$lane/$bit"
        }
    } elseif {$name eq "clk"} {
        if {![near [expr {($x0 + $x1) / 2}] [dict get $geometry keepout_x] 0.05] ||
            $y0 < $keepout_y1 - 1e-6 || $y0 > $keepout_y1 + 0.5} {
            fail "port clk is not on the keep-out's north edge"
        }
    } else {
        if {![near $x1 $die_width]} { fail "port $name is not on the east edge" }
        if {$y0 < [dict get $geometry spine_low] || $y1 > [dict get $geometry spine_high]} {
            fail "port $name lies outside the spine's span of the east edge"
        }
    }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

if {$min_routing_layer ni {M1 M2} || $max_routing_layer ne "M7"} {
    fail "routing layers $min_routing_layer to $max_routing_layer, expected within M1 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M8 M9 Pad}} { fail "net [$net getName] is routed on $layer"; break }
    }
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Every tile must meet M8 with the same M7 to M8 vias in its own frame,
# so that the mirrored north row draws exactly as the south row.
proc via_bottom {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} { set via [$shape getTechVia] }
    [$via getBottomLayer] getName
}
set signatures {}
dict for {lane box} $tiles {
    lassign $box tile_x0 tile_y0 tile_x1 tile_y1
    set mirrored [expr {[[$block findInst u_lane$lane] getOrient] eq "MX"}]
    set vias {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [via_bottom $shape] ne "M7"} continue
                set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                if {$x < $tile_x0 || $x > $tile_x1 || $y < $tile_y0 || $y > $tile_y1} continue
                set local_y [expr {$mirrored ? $tile_y1 - $y : $y - $tile_y0}]
                lappend vias [format "%s %.3f %.3f" $net [expr {$x - $tile_x0}] $local_y]
            }
        }
    }
    dict set signatures $lane [lsort $vias]
}
set reference [dict get $signatures 0]
if {![llength $reference]} { fail "u_lane0 has no M7 to M8 vias" }
dict for {lane vias} $signatures {
    if {$vias ne $reference} {
        fail "u_lane$lane meets M8 with other vias than u_lane0 ([llength $vias] against [llength $reference])"
    }
}

# Each band carries rails, M5 straps and M8 of both nets.
foreach side {south north} {
    lassign [dict get $geometry band_$side] band_y0 band_y1
    foreach net {VDD VSS} {
        set found {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {[um [$shape yMax]] > $band_y0 && [um [$shape yMin]] < $band_y1} { dict set found $layer 1 }
            }
        }
        foreach layer {M1 M2 M5 M8} {
            if {![dict exists $found $layer]} { fail "$net has no $layer in the $side band" }
        }
    }
}

# The PLL pads stay clear of the array's M8 and M9, and every array bump
# sits over an M9 strap of its own net.
set pad [expr {[dict get $floorplan bump_pad] / 2}]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            if {$layer eq "M9"} { dict lappend straps $net $box }
            foreach bump [bump_map $geometry] {
                lassign $bump name - x y role
                if {$role ne "pll"} continue
                lassign $box sx0 sy0 sx1 sy1
                if {$sx1 > $x - $pad && $sx0 < $x + $pad && $sy1 > $y - $pad && $sy0 < $y + $pad} {
                    fail "$net $layer crosses the pad of PLL bump $name"
                }
            }
        }
    }
}
foreach bump [bump_map $geometry] {
    lassign $bump name net x y role
    if {$role ne "array"} continue
    set strap_x [expr {$net eq "VDD" ? $x - $m9_pair_offset : $x + $m9_pair_offset}]
    set fed 0
    foreach box [dict get $straps $net] {
        lassign $box sx0 sy0 sx1 sy1
        if {$strap_x >= $sx0 && $strap_x <= $sx1 && $y >= $sy0 && $y <= $sy1} { set fed 1 }
    }
    if {!$fed} { fail "bump $name has no $net M9 strap under it" }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Once stitched, chains 16 and 17 run from their scan_in bit through
# SI and QN of the top's scan flops, and repair buffers, to scan_out.
# Together they hold every scan flop of the top once, in halves. The next
# link of a net is the SI pin or scan_out port that it reaches through
# buffers and inverters alone.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $instance]
                } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
                    foreach output [$instance getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return $found
}

if {[info exists ::env(CHECK_CHAINS)]} {
    set visited {}
    set lengths {}
    foreach chain $scan_chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set end ""
        while {$net ne "NULL" && $end eq ""} {
            set steps [chain_next $net]
            if {[llength $steps] != 1} { fail "chain $chain forks or stops at net [$net getName]"; break }
            lassign [lindex $steps 0] kind object
            switch $kind {
                flop {
                    if {[dict exists $visited [$object getName]]} { fail "chain $chain meets [$object getName] twice"; break }
                    dict set visited [$object getName] $chain
                    incr length
                    set net [[$object findITerm QN] getNet]
                }
                port   { set end $object }
            }
        }
        if {$end ne "scan_out\[$chain\]"} { fail "chain $chain does not end at scan_out\[$chain\]" }
        lappend lengths $length
    }
    set flops 0
    foreach instance [$block getInsts] {
        if {[string match SDFH* [[$instance getMaster] getName]]} { incr flops }
    }
    if {[dict size $visited] != $flops} { fail "chains hold [dict size $visited] of $flops scan flops" }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chain lengths $lengths differ" }
    puts "check_array: chains $scan_chains hold $lengths scan flops"

    # Chain 2L + C runs through lane L's chain C, from the top's scan_in
    # bit to the tile pin and from the tile pin to the top's scan_out bit,
    # through buffers and pairs of inverters, since repair may put either
    # on these long nets. The tile's own chain inversion is stated for its
    # ports, so an odd number of inverters is a fault.
    foreach lane {0 1 2 3 4 5 6 7} {
        foreach tile_chain {0 1} {
            set chain [expr {2 * $lane + $tile_chain}]
            set tile [$block findInst u_lane$lane]
            set nets [list [list [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]]
            set reached ""
            for {set depth 0} {$depth < 32 && [llength $nets] && $reached eq ""} {incr depth} {
                set further {}
                foreach link $nets {
                    lassign $link net inversions
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set instance [$iterm getInst]
                        set master [[$instance getMaster] getName]
                        if {$instance eq $tile && [[$iterm getMTerm] getName] eq "scan_in\[$tile_chain\]"} {
                            set reached $inversions
                        } elseif {[regexp {^(BUF|INV|CKINVDC)} $master kind]} {
                            lappend further [list [[$instance findITerm Y] getNet] \
                                [expr {$inversions + ($kind ne "BUF")}]]
                        }
                    }
                }
                set nets $further
            }
            if {$reached eq ""} {
                fail "scan_in\[$chain\] does not reach u_lane$lane/scan_in\[$tile_chain\]"
            } elseif {$reached % 2} {
                fail "scan_in\[$chain\] reaches u_lane$lane/scan_in\[$tile_chain\] through $reached inverters"
            }

            set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
            set inversions 0
            set reached ""
            for {set depth 0} {$depth < 32 && $net ne "NULL" && $reached eq ""} {incr depth} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached $inversions }
                }
                set next "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC)} [[[$iterm getInst] getMaster] getName] kind]} {
                        set next [[[$iterm getInst] findITerm Y] getNet]
                        if {$kind ne "BUF"} { incr inversions }
                    }
                }
                set net $next
            }
            if {$reached eq ""} {
                fail "u_lane$lane/scan_out\[$tile_chain\] does not reach scan_out\[$chain\]"
            } elseif {$reached % 2} {
                fail "u_lane$lane/scan_out\[$tile_chain\] reaches scan_out\[$chain\] through $reached inverters"
            }
        }
    }
    puts "check_array: chains 0 to 15 reach the tiles from the top's ports"
}

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 0.0}]
if {$slvt_share > $slvt_cap} { fail [format "SLVT share %.3f of the top's cells is over %.2f" $slvt_share $slvt_cap] }
puts [format "check_array: SLVT %d of %d cells, share %.3f" $slvt $cells $slvt_share]

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_array: [llength $failures] failures in $def"
    exit 1
}
puts "check_array: $def meets the floorplan, grid and pin targets"
