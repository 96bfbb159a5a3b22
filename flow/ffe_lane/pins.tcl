# ----------------------------------------------------------------------
# pins.tcl: sample pins south, spine pins north
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl

open_stage 3_pdn

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set side  [expr {double([[$block getDieArea] xMax]) / $dbu}]

# The top's clock trunk ends at the middle of the north edge.
place_pin -pin_name $clock_pin -layer $pin_layer -location [list [expr {$side / 2}] $side] \
    -force_to_die_boundary

# Spine and sample ports
set samples {}
set spine   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_pin} continue
    if {[regsub {\[\d+\]$} $name {}] in $sample_ports} {
        lappend samples $name
    } else {
        lappend spine $name
    }
}

# Edge regions
set north_begin $pin_end_clearance
set north_end   [expr {$side - $pin_end_clearance}]
set_io_pin_constraint -pin_names $samples -region bottom:*
set_io_pin_constraint -pin_names $spine -region top:$north_begin-$north_end

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_end_clearance

report_stage 4_pins 0
save_stage 4_pins def
