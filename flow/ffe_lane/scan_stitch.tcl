# ----------------------------------------------------------------------
# scan_stitch.tcl: two scan chains ordered by clock gate
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

open_stage 5_global_place

set lengths [stitch_by_gate $scan_chains $scan_column_width]
puts "scan_stitch: chain lengths $lengths"

report_stage 5_scan_stitch
save_stage 5_scan_stitch {def verilog}
