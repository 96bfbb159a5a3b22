# ----------------------------------------------------------------------
# pdn.tcl: lane tile power grid, M1 rails to M7 pins
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl

open_stage 2_scan_swap

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -pins M7 -starts_with POWER

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 {*}$m5_strap
add_pdn_stripe -grid tile -layer M6 {*}$m6_strap

# M7 runs the full height of the tile, so that the top's M8 straps cross
# every pin at the same places in both rows.
add_pdn_stripe -grid tile -layer M7 {*}$m7_strap -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

report_stage 3_pdn 0
save_stage 3_pdn
