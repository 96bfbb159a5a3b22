# ----------------------------------------------------------------------
# report.tcl: timing and area report of one stage
# ----------------------------------------------------------------------

proc report_stage {name {placed 1}} {
    file mkdir $::build_dir/reports
    set file $::build_dir/reports/$name.rpt
    if {$placed} { estimate_parasitics -placement }

    # Cell count, area and SLVT share
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set slvt  0
    set cells 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match $::slvt_cells [$master getName]]} { incr slvt }
    }

    set channel [open $file w]
    puts $channel "stage        $name"
    puts $channel "cells        $cells"
    puts $channel [format "cell_area    %.2f" $area]
    puts $channel [format "slvt_share   %.3f" [expr {$cells ? double($slvt) / $cells : 0}]]
    puts $channel [format "wns_ps       %.1f" [worst_slack -max]]
    puts $channel [format "tns_ps       %.1f" [total_negative_slack -max]]
    close $channel

    # Worst paths and limits
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
        -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$name: [format {wns %.1f ps, tns %.1f ps, %d cells, %.1f um2} \
        [worst_slack -max] [total_negative_slack -max] $cells $area]"
}
