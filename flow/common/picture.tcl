# ----------------------------------------------------------------------
# picture.tcl: layout picture of a routed level
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
