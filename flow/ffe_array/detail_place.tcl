# ----------------------------------------------------------------------
# detail_place.tcl: electrical and setup repair, legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source flow/common/setup.tcl
source flow/common/report.tcl
open_stage 6_scan_stitch

# The guides have done their work in global placement. Legalisation keeps
# cells that are not members out of them, which would push every repair
# buffer into the channels, so they are taken off before repair.
foreach region [[ord::get_db_block] getRegions] {
    foreach instance [$region getRegionInsts] { $region removeInst $instance }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SLVT is freed for setup repair alone, and its share is reported after.
# Freeing it also frees the SLVT members of the kit's barred sizes, so
# the bar is laid again.
unset_dont_use $slvt_cells
set_dont_use $dont_use
set_effort $repair_effort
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
