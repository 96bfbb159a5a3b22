# ----------------------------------------------------------------------
# scan_stitch.tcl: the top's chains 16 and 17 by clock gate
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
open_stage 5_global_place

# The tiles carry chains 0 to 15 inside them.
set lengths [stitch_by_gate $scan_chains $scan_column_width]
puts "scan_stitch: chains $scan_chains of $lengths flops"

report_stage 6_scan_stitch
save_stage 6_scan_stitch {def verilog}
