# ----------------------------------------------------------------------
# check_tile.tcl: lane tile floorplan and scan targets
# ----------------------------------------------------------------------

# Run on the DEF at placement start (CHECK_KIND start) and on a placed
# or final DEF (CHECK_KIND placed). A copy of 4_pins.def with adc_data[0]
# moved to the north edge fails with:
#   FAIL pin adc_data[0] is not on the south edge

source flow/ffe_lane/settings.tcl

set kind $::env(CHECK_KIND)
set def  $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SLVT_CAP)]} { set slvt_cap $::env(CHECK_SLVT_CAP) }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def

set block    [ord::get_db_block]
set dbu      [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}
proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die    [$block getDieArea]
set width  [expr {([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
if {[$die xMin] != 0 || [$die yMin] != 0} { fail "die does not start at the origin" }
if {abs($width - $height) > 1e-6} { fail "outline $width x $height um is not square" }
set periods [expr {$height / $m8_period}]
if {abs($periods - round($periods)) > 1e-6} {
    fail "height $height um is not a whole number of $m8_period um periods"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
set slvt 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
    if {[string match DFF* [$master getName]]} { incr plain_flops }
}
set utilization [expr {$cell_area / $core_area}]
if {$kind eq "start" && abs($utilization - $utilization_target) > 0.01} {
    fail [format "utilization %.3f at placement start is not %.2f +- 0.01" $utilization $utilization_target]
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 0.0}]
if {$slvt_share > $slvt_cap} { fail [format "SLVT share %.3f is over %.2f" $slvt_share $slvt_cap] }
puts [format "check_tile: SLVT %d of %d cells, share %.3f" $slvt $cells $slvt_share]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set north_begin [expr {$pin_end_clearance}]
set north_end   [expr {$width - $pin_end_clearance}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[regsub {\[\d+\]$} $name {}] in $sample_ports} {
        if {[$box yMin] != 0} { fail "pin $name is not on the south edge" }
    } else {
        if {[$box yMax] != [$die yMax]} { fail "pin $name is not on the north edge" }
        if {$x < $north_begin || $x > $north_end} {
            fail [format "pin %s at x %.2f um is outside %.1f to %.1f um" $name $x $north_begin $north_end]
        }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
                fail "pin $name lies above $max_routing_layer"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

if {$max_routing_layer ne "M6"} { fail "highest routing layer is $max_routing_layer, not M6" }
if {[[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel] < 1} {
    fail "lowest routing layer $min_routing_layer is not a routing layer"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Scan pins and port ends reached from a net through buffers and inverters.
proc chain_ends {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

if {$kind eq "placed"} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
    }
    if {$plain_flops} { fail "$plain_flops flops have no scan twin" }

    set lengths {}
    foreach chain $scan_chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set ends [chain_ends $net]
            if {[llength $ends] != 1} {
                fail "chain $chain forks or stops after $length flops ([llength $ends] ends)"
                break
            }
            lassign [lindex $ends 0] type object
            if {$type eq "port"} { set end $object; break }
            set name [$object getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                fail "chain $chain meets $name twice"
                break
            }
            dict set scan_flops $name 1
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end', not scan_out\[$chain\]" }
        lappend lengths $length
    }
    set missed [dict size [dict filter $scan_flops value 0]]
    if {$missed} { fail "$missed scan flops are on no chain" }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths $lengths are not balanced"
    }
    puts "check_tile: chains of $lengths flops"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts [format "check_tile: %s, %.1f um square, utilization %.3f, SLVT %.3f" \
    [file tail $def] $width $utilization $slvt_share]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_tile: [llength $failures] failures"
    exit 1
}
puts "check_tile: pass"
