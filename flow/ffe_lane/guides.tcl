# ----------------------------------------------------------------------
# guides.tcl: soft placement guides that follow the lane's data flow
# ----------------------------------------------------------------------

# The placer closes a region to every cell outside its group, so the
# guides are start places instead. Each unit is spread over its box, the
# logic between registers starts at the mean of its neighbours, and global
# placement goes on from there (-skip_initial_place).

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [expr {[$core xMax] - $core_x}]
set core_h [expr {[$core yMax] - $core_y}]

# Spreads the cells evenly over a box given in shares of the core.
proc guide {name west south east north insts} {
    set x0 [expr {$::core_x + $west * $::core_w}]
    set y0 [expr {$::core_y + $south * $::core_h}]
    set w  [expr {($east - $west) * $::core_w}]
    set h  [expr {($north - $south) * $::core_h}]
    set count [llength $insts]
    set columns [expr {max(1, int(ceil(sqrt($count * $w / $h))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set index 0
    foreach inst $insts {
        set x [expr {$x0 + ($index % $columns + 0.5) * $w / $columns}]
        set y [expr {$y0 + ($index / $columns + 0.5) * $h / $rows}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "guide $name: $count cells"
}

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# Products and coefficient copies are told apart by phase and tap from
# the bit index of their packed arrays. The database keeps the netlist's
# escapes before brackets.
set units {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[regexp {^u_products\.(product|coef_copy)\\?\[(\d+)\\?\]} $name -> array bit]} {
        dict lappend cells $array [list $bit $inst]
    } elseif {[regexp {^g_phase\\?\[(\d)\\?\]\.u_adder_tree\.} $name -> phase]} {
        dict lappend units adder_$phase $inst
    } elseif {[string match u_sample_line.* $name]} {
        dict lappend units south $inst
    } elseif {[regexp {^(g_phase\\?\[\d\\?\]\.u_slicer|u_gradient|g_tap\\?\[\d+\\?\]\.u_accum|u_csr)\.} $name]} {
        dict lappend units north $inst
    }
}

set phases 4
set taps [expr {[llength [dict get $cells coef_copy]] / ($phases * 8)}]
set product_bits [expr {[llength [dict get $cells product]] / ($phases * $taps)}]

# ----------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------

set south_top  0.14
set middle_top 0.72
set row_height [expr {($middle_top - $south_top) / $phases}]

# The input register, the history and the sign window sit by the sample
# pins, so that every sample enters the window on a short wire.
guide south 0 0 1 $south_top [dict get $units south]

# Each phase row holds its tap products west to east, with each tap's
# coefficient copy at the foot of its column, and its adder tree along
# the row.
for {set phase 0} {$phase < $phases} {incr phase} {
    set row_south [expr {$south_top + $phase * $row_height}]
    set row_north [expr {$row_south + $row_height}]
    set foot      [expr {$row_south + $row_height / 4}]
    for {set tap 0} {$tap < $taps} {incr tap} {
        set registers {}
        set copies {}
        foreach entry [dict get $cells product] {
            if {[lindex $entry 0] / $product_bits == $phase * $taps + $tap} { lappend registers [lindex $entry 1] }
        }
        foreach entry [dict get $cells coef_copy] {
            if {[lindex $entry 0] / 8 == $phase * $taps + $tap} { lappend copies [lindex $entry 1] }
        }
        set west [expr {double($tap) / $taps}]
        set east [expr {double($tap + 1) / $taps}]
        guide copy_${phase}_$tap $west $row_south $east $foot $copies
        guide product_${phase}_$tap $west $foot $east $row_north $registers
    }
    guide adder_$phase 0 $row_south 1 $row_north [dict get $units adder_$phase]
}

# Slicers, gradient, accumulators and the register bank sit under the
# spine pins.
guide north 0 $middle_top 1 1 [dict get $units north]

# ----------------------------------------------------------------------
# Logic between the guided cells
# ----------------------------------------------------------------------

# Each unplaced cell starts at the mean of its placed neighbours, over
# nets of up to 16 pins, a few rounds inwards from the registers.
for {set round 0} {$round < 8} {incr round} {
    set moves {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { lappend moves $inst [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] }
    }
    foreach {inst x y} $moves {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
