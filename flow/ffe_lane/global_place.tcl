# ----------------------------------------------------------------------
# global_place.tcl: port buffers, placement guides and global placement
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/report.tcl

open_stage 4_spares

# Port buffers
buffer_ports -inputs -outputs

# Guides
set start_options {}
if {$use_guides} {
    source flow/ffe_lane/guides.tcl
    set start_options -skip_initial_place
}

# Placement
global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed {*}$start_options

report_stage 5_global_place
save_stage 5_global_place
