# ----------------------------------------------------------------------
# floorplan.tcl: lane tile outline, rows, tracks and taps
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/spares.tcl

# Netlist and libraries
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $design
read_sdc $flow_sdc

# ----------------------------------------------------------------------
# Size from the scan netlist
# ----------------------------------------------------------------------

# The outline is sized for the netlist as it will stand after the scan
# swap, since each SDFH is larger than the DFFHQN that it replaces.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
        set master [$db findMaster "[dict get $scan_swap $base]_ASAP7_75t_$vt"]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The spares count as cells, so that utilization at placement start
# stays at the target once they stand.
set scan_area  $area
set spare_area [expr {[spare_clusters_total $spare_clusters] * [spare_cluster_area $spare_cells]}]
set area       [expr {$scan_area + $spare_area}]

set side [expr {ceil(sqrt($area / $utilization_target) / $m8_period) * $m8_period}]

# The core holds exactly the area at the target utilization, and the
# rounding up to a whole M8 period becomes an empty ring around it.
set core_side [expr {sqrt($area / $utilization_target)}]
set rows      [expr {int(ceil($core_side / $row_height))}]
set sites     [expr {int(ceil($core_side / $site_width))}]
set margin_y  [expr {floor(($side - $rows * $row_height) / 2 / $row_height) * $row_height}]
set margin_x  [expr {floor(($side - $sites * $site_width) / 2 / $site_width) * $site_width}]
puts [format "floorplan: scan cell area %.2f um2, spares %.2f um2, tile %.1f um, core %d rows x %d sites" \
    $scan_area $spare_area $side $rows $sites]

# Outline, rows and tracks
initialize_floorplan -site $site \
    -die_area  [list 0 0 $side $side] \
    -core_area [list $margin_x $margin_y \
                     [expr {$margin_x + $sites * $site_width}] \
                     [expr {$margin_y + $rows * $row_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell

report_stage 1_floorplan 0
save_stage 1_floorplan
