# ----------------------------------------------------------------------
# detail_place.tcl: electrical and setup repair, legal placement
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl

open_stage 5_scan_stitch

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SLVT is freed for setup repair alone, and the tile check holds its
# share to the cap.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

# Reports
report_stage 6_detail_place
routability_report $build_dir/reports/6_detail_place.congestion.rpt

save_stage 6_detail_place {def verilog}
