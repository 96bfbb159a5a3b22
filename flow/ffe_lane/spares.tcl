# ----------------------------------------------------------------------
# spares.tcl: spare cell clusters fixed before global placement
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/spares.tcl

open_stage 4_pins

set block [ord::get_db_block]
file mkdir $build_dir/reports
set count [add_spare_clusters $spare_clusters [$block getRows] $build_dir/reports/4_spares.cells]
puts "4_spares: $count spare cells in [spare_clusters_total $spare_clusters] clusters"

report_stage 4_spares 0
save_stage 4_spares def
