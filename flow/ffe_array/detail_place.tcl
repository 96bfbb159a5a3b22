# ----------------------------------------------------------------------
# detail_place.tcl: electrical and setup repair, legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
open_stage 6_scan_stitch

# The guides have done their work in global placement. Legalisation keeps
# cells that are not members out of them, which would push every repair
# buffer into the channels, so they are taken off before repair. The
# fence of the edge bands stays.
foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq "bands"} continue
    foreach instance [$region getRegionInsts] { $region removeInst $instance }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches must meet buffers alone. A port that meets
# anything else gets a buffer at its pin. The sample ports have theirs in
# the edge bands already. The clocks meet clock_mux, and test_mode and
# scan_en are constant in each mode.
proc port_buffer {port cell} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set name [string map {[ _ ] {}} $port]_port
    set others {}
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
    }
    if {![llength $others]} { return 0 }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
            -location $location -buffer_name $name -net_name ${name}_net]
    } else {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $port] \
            -location $location -buffer_name $name -net_name ${name}_net]
    }
    set_dont_touch $buffer
    return 1
}

set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports} continue
    incr buffered [port_buffer $name $port_buffer_cell]
}
puts "detail_place: $buffered port buffers"

# ----------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------

# The open tie of each METAL_REV bit has no net to pull it, and global
# placement leaves it at the die's edge. It goes beside the tie in use, so
# that a metal-only change that moves the bit draws a short wire.
set block [ord::get_db_block]
set paired 0
foreach tie [$block getInsts] {
    if {![regexp {^(.*u_metal_rev_bit_\d+)\.u_tie(hi|lo)$} [$tie getName] -> bit level]} continue
    set partner [$block findInst "$bit.u_tie[expr {$level eq "hi" ? "lo" : "hi"}]"]
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    lassign [$partner getLocation] x y
    $tie setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
    incr paired
}
puts "detail_place: $paired open metal revision ties beside their pairs"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SLVT is freed for setup repair alone, and its share is reported after.
# Freeing it also frees the SLVT members of the kit's barred sizes, so
# the bar is laid again.
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_effort $repair_effort
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# A second round mends what legalisation moved on the long spine wires,
# and the slew repair after it fixes the nets that rebuffering left long.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

detailed_placement
improve_placement
check_placement -verbose

report_stage 7_detail_place
save_stage 7_detail_place {def verilog}
