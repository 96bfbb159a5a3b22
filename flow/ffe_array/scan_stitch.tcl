# ----------------------------------------------------------------------
# scan_stitch.tcl: the top's chains 16 and 17 by placed location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top's scan flops, west to east. The tiles carry chains 0 to 15
# inside them.
set flops {}
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    lassign [$instance getLocation] x y
    lappend flops [list $instance $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# The west half goes to the first chain and the east half to the second,
# each in columns down and up the spine.
set lengths {}
foreach chain $scan_chains {
    set index [lsearch $scan_chains $chain]
    set first [expr {$index * $total / [llength $scan_chains]}]
    set last  [expr {($index + 1) * $total / [llength $scan_chains] - 1}]
    set members [lrange $flops $first $last]
    set xs [lmap flop $members { lindex $flop 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set columns [expr {max(2, 2 * round($span / $scan_column_width / 2.0))}]

    set order [serpentine $members $columns]
    set net [receive_port $block "scan_in\[$chain\]" [lindex $order 0 0]]
    foreach flop $order {
        set instance [lindex $flop 0]
        [$instance findITerm SI] connect $net
        set net [output_net $block [$instance findITerm QN] "[$instance getName]_qn"]
    }
    drive_port $block "scan_out\[$chain\]" $net [lindex $flop 0]
    lappend lengths [llength $members]
}
puts "scan_stitch: chains $scan_chains of $lengths flops"

report_stage 6_scan_stitch
save_stage 6_scan_stitch {def verilog}
