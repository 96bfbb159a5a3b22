# ----------------------------------------------------------------------
# cts.tcl: clock trunk, leaf trees and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
open_corners 7_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [layout_geometry]
dict with geometry {}
set_wire_rc -clock -layer $clock_wire_layer

proc pin_name {instance pin} {
    string cat [string map {[ \\[ ] \\]} [$instance getName]] / $pin
}

proc centroid {instances} {
    set sum_x 0.0
    set sum_y 0.0
    foreach instance $instances {
        lassign [$instance getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set count [llength $instances]
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Inserts a buffer that drives the given pins, names it and its output
# net after the branch, and returns its odb instance. The tool appends a
# number to the names that it is given.
proc drive_pins {name cell pins location} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
        -buffer_name $name -net_name ${name}_clock]
    set instance [[ord::get_db_block] findInst [get_full_name $buffer]]

    # A netlist may not hold an instance and a net of one name.
    $instance rename $name
    [output_net $instance] rename ${name}_clock
    return $instance
}

# Mean, least and greatest arrival of a list of pins at the slow corner
# in ps, and their count
proc pin_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return {0 0 0 0} }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc output_net {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------

set mux [$block findInst u_clock_mux.u_mux]
set core_net [[$mux findITerm Y] getNet]

# One tap column on each pair of tile clock pins, south lane k and north
# lane k + 4, on the spine's middle line
set middle [expr {($spine_low + $spine_high) / 2}]
set columns {}
foreach lane {0 1 2 3} {
    set box [[[$block findInst u_lane$lane] findITerm clk] getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc nearest_column {x columns} {
    set best 0
    foreach column $columns index {0 1 2 3} {
        if {abs($x - $column) < abs($x - [lindex $columns $best])} { set best $index }
    }
    return $best
}

# Branches: tile_k for the tile pins, flops_k and gates_k for the top's
# registers and clock gates of column k, and the same two for the east end
set sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [$instance getLocation] x y
    set column [nearest_column [expr {$x / double($dbu)}] $columns]
    if {$master eq "ffe_lane"} {
        regexp {u_lane(\d)} [$instance getName] -> lane
        dict lappend sinks tile[expr {$lane % 4}] $instance $pin
        continue
    }
    set place $column
    foreach pattern $east_end_units {
        if {[string match $pattern [$instance getName]]} { set place east }
    }
    set kind [expr {[string match ICG* $master] ? "gates" : "flops"}]
    dict lappend sinks $kind$place $instance $pin
}

# Registers behind each branch's clock gates, by name, for the balance
set behind {}
dict for {branch members} $sinks {
    if {![string match gates* $branch]} continue
    foreach {instance pin} $members {
        set gated [[$instance findITerm GCLK] getNet]
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend behind $branch [pin_name [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
    }
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# Each register branch starts at a head buffer beside its sinks, which
# its leaf tree grows from. The tile pins hang on their tap directly, so
# that they see the clock as early as the trunk allows. The taps drive
# the heads, and the east end hangs on the tap of column 3.
set heads {}
set nearest {}
set gated_nets {}
set leaf_nets {}
dict for {branch members} $sinks {
    set instances {}
    set pins {}
    foreach {instance pin} $members {
        lappend instances $instance
        lappend pins [pin_name $instance $pin]
    }
    if {[string match tile* $branch]} {
        dict set heads $branch $pins
        continue
    }
    set head [drive_pins clock_head_$branch $trunk_cell $pins [centroid $instances]]
    dict set heads $branch [list [pin_name $head A]]
    dict set nearest $branch $head
    if {[string match gates* $branch]} {
        foreach instance $instances { lappend gated_nets [[$instance findITerm GCLK] getNet] }
    } else {
        lappend leaf_nets [[output_net $head] getName]
    }
}

set taps {}
foreach column {0 1 2 3} {
    set pins {}
    dict for {branch loads} $heads {
        set place [regsub {^(tile|flops|gates)} $branch {}]
        if {$place eq $column || ($column == 3 && $place eq "east")} { lappend pins {*}$loads }
    }
    dict set taps $column [drive_pins clock_tap$column $trunk_cell $pins \
        [list [lindex $columns $column] $middle]]
}

# West and east trunk buffers midway between their taps, and the root in
# the corridor beside clock_mux
set west [drive_pins clock_west $trunk_cell \
    [list [pin_name [dict get $taps 0] A] [pin_name [dict get $taps 1] A]] \
    [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] $middle]]
set east [drive_pins clock_east $trunk_cell \
    [list [pin_name [dict get $taps 2] A] [pin_name [dict get $taps 3] A]] \
    [list [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}] $middle]]
set corridor [expr {([lindex $keepout_guard 3] + $spine_high) / 2}]
set root [drive_pins clock_root $trunk_cell \
    [list [pin_name $west A] [pin_name $east A]] [list $keepout_x $corridor]]

set left {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { lappend left [[$iterm getInst] getName] }
}
if {[llength $left]} { error "cts: sinks left on the clock_mux net: [lrange $left 0 9]" }

# ----------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------

foreach net $gated_nets { lappend leaf_nets [$net getName] }
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells {*}[tree_limits "" $clock_max_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The balance runs on nominal delays, as the tile's insertion is given.
# The constraints are read again after it, derates included.
unset_timing_derate

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# A branch's arrival is the mean arrival at its registers at SS, or for
# a tile branch the arrival at the tile pins plus the tile's insertion
# and lead. Delay cells go in at the tap ahead of each branch until it is
# within half a cell of the branch that came latest without them. The
# delay of one cell is learnt from those added.
set measured {}
dict for {branch members} $sinks {
    if {[string match gates* $branch]} {
        set pins [get_pins [dict get $behind $branch]]
    } else {
        set pins {}
        foreach {instance pin} $members { lappend pins [get_pins [pin_name $instance $pin]] }
    }
    if {![llength $pins]} { error "cts: branch $branch has no clock pins" }
    set offset [expr {[string match tile* $branch] ? [tile_insertion ss] + $tile_lead : 0}]
    dict set measured $branch [list $pins $offset]
}

proc branch_arrivals {measured} {
    set arrivals {}
    dict for {branch entry} $measured {
        lassign $entry pins offset
        dict set arrivals $branch [expr {[lindex [pin_arrivals $pins] 0] + $offset}]
    }
    return $arrivals
}

set step $delay_step
set chains {}
set arrivals [branch_arrivals $measured]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added {}
    dict for {branch arrival} $arrivals {
        set count [expr {int(floor(($latest - $arrival) / $step + 0.5))}]
        if {$count > 0} { dict set added $branch $count }
    }
    if {![dict size $added]} break
    dict for {branch count} $added {
        set column [regsub {^(tile|flops|gates)} $branch {}]
        if {$column eq "east"} { set column 3 }
        set location [list [lindex $columns $column] $middle]
        for {set cell 0} {$cell < $count} {incr cell} {
            dict incr chains $branch
            set delay [drive_pins clock_delay_${branch}_[dict get $chains $branch] $delay_cell \
                [dict get $heads $branch] $location]
            dict set heads $branch [list [pin_name $delay A]]
            if {![dict exists $nearest $branch]} { dict set nearest $branch $delay }
        }
    }
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [branch_arrivals $measured]
    set gain 0.0
    set cells 0
    dict for {branch count} $added {
        set gain [expr {$gain + [dict get $arrivals $branch] - [dict get $before $branch]}]
        incr cells $count
    }
    set step [expr {max($gain / $cells, 5.0)}]
}

# The cell nearest the sinks of each branch then takes the size that
# brings the branch closest to that arrival, which trims what whole
# delay cells leave.
dict for {branch instance} $nearest {
    lassign [dict get $measured $branch] pins offset
    set best [[$instance getMaster] getName]
    set error [expr {abs([lindex [pin_arrivals $pins] 0] + $offset - $latest)}]
    foreach cell $trim_cells {
        $instance swapMaster [[ord::get_db] findMaster $cell]
        set trial [expr {abs([lindex [pin_arrivals $pins] 0] + $offset - $latest)}]
        if {$trial < $error} { set best $cell; set error $trial }
    }
    $instance swapMaster [[ord::get_db] findMaster $best]
}
set arrivals [branch_arrivals $measured]

puts [format "cts: balanced in %d rounds, %.1f ps a delay cell, cells %s" $round $step \
    [expr {[dict size $chains] ? $chains : "none"}]]
dict for {branch arrival} $arrivals {
    puts [format "cts: %-10s %7.1f ps" $branch $arrival]
}

# The trunk, the delay chains and the heads stay as built. Repair would
# otherwise buffer the long trunk wires on one side and not the other.
foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "cts: [protect_spare_flops] spare flops kept from repair"

# ----------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------

# The port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The sample nets keep their band buffer alone. Repair would otherwise
# pull a buffer for the tile's input load into the spine, out of reach
# of the band.
set_dont_touch [get_nets {adc_data_* adc_valid_*}]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
set_dont_use $rvt_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $rvt_buffers
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
set file [open $build_dir/reports/8_cts_branches.rpt w]
puts $file "branch arrivals at SS in ps, late derate, tile branches with insertion and lead"
puts $file [format "%-10s %6s %8s %8s %8s %8s" branch pins mean least most branch]
dict for {branch entry} $measured {
    lassign $entry pins offset
    lassign [pin_arrivals $pins] mean least most count
    puts $file [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $branch $count $mean $least $most \
        [expr {$mean + $offset}]]
}
close $file
report_stage 8_cts
puts [format "8_cts: hold wns %.1f ps" [worst_slack -min]]
save_stage 8_cts {def verilog}
