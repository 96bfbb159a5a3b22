# ----------------------------------------------------------------------
# scan_swap.tcl: plain flops replaced by scan flops
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

open_stage 1_floorplan

set swapped [swap_scan_flops $scan_swap $scan_enable]
puts "scan_swap: $swapped flops now scan flops"

report_stage 2_scan_swap 0
save_stage 2_scan_swap
