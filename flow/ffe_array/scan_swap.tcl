# ----------------------------------------------------------------------
# scan_swap.tcl: top flops replaced by scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
open_stage 1_floorplan

set swapped [swap_scan_flops $scan_swap $scan_enable]
puts "scan_swap: $swapped flops now scan flops"

# The reset_sync flops have an asynchronous clear, which no scan flop
# offers, so they must come through as they were and every other flop
# must now be a scan flop.
set kept {}
set plain {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} continue
    if {[string match ICG* [$master getName]]} continue
    set excluded 0
    foreach pattern $scan_exclude { if {[string match $pattern [$instance getName]]} { set excluded 1 } }
    if {$excluded} {
        lappend kept [$instance getName]
    } elseif {![string match SDFH* [$master getName]]} {
        lappend plain [$instance getName]
    }
}
if {[llength $kept] != 2 || [llength $plain]} {
    error "scan_swap: expected the two reset_sync flops outside the chains, found kept {$kept}, plain {$plain}"
}

report_stage 2_scan_swap 0
save_stage 2_scan_swap
