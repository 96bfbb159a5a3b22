# ----------------------------------------------------------------------
# corners.tcl: slow and fast corners for the stages after placement
# ----------------------------------------------------------------------

# Kit Liberty of one corner, SS, FF or TT, in the Vt order of settings.tcl
proc kit_liberty {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Opens a stage at the given corners, by default SS for setup and SS and
# FF for hold, with the tile's view of each corner beside the kit's
proc open_corners {stage {corners {ss ff}} {sdc ""}} {
    set_thread_count $::threads
    define_corners {*}$corners
    foreach corner $corners {
        set upper [string toupper $corner]
        foreach file [kit_liberty $upper] { read_liberty -corner $corner $file }
        read_liberty -corner $corner [dict get $::tile_views $upper]
    }
    read_db $::build_dir/$stage.odb
    source $::wire_rc
    set_dont_use $::dont_use
    set_dont_use $::slvt_cells
    read_sdc [expr {$sdc eq "" ? $::flow_sdc : $sdc}]
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}
