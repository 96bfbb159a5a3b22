# ----------------------------------------------------------------------
# corners.tcl: libraries by corner for repair and views
# ----------------------------------------------------------------------

# The slow list in settings.tcl names every Vt; other corners follow by
# their tag in the file names.
proc corner_liberty {corner} {
    set tag _[string toupper $corner]_
    lmap file $::liberty_files { string map [list _SS_ $tag] $file }
}

# Opens a checkpoint with one library set for each corner named.
proc open_stage_corners {name corners sdc} {
    set_thread_count $::threads
    read_db $::build_dir/$name.odb
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
    }
    source $::wire_rc
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
    set_dont_use $::slvt_cells
    read_sdc $sdc
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

# Setup repair may take SLVT, hold repair may not.
proc repair_setup_hold {} {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    unset_dont_use $::slvt_cells
    repair_timing -setup -setup_margin $::setup_margin
    set_dont_use $::slvt_cells
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement -verbose
}
