# ----------------------------------------------------------------------
# setup.tcl: opening a stage and writing its checkpoint
# ----------------------------------------------------------------------

# Commands beyond OpenROAD's come from the tool's own hooks.
if {![info exists ::env(LAYOUT_HOOKS)]} { error "setup: LAYOUT_HOOKS is not set" }
source $::env(LAYOUT_HOOKS)

proc read_libraries {} {
    foreach file $::liberty_files { read_liberty $file }
    source $::wire_rc
    set_dont_use $::dont_use
    set_dont_use $::slvt_cells
}

# Reads the checkpoint of an earlier stage with its timing setup.
proc open_stage {name} {
    set_thread_count $::threads
    read_db $::build_dir/$name.odb
    read_libraries
    read_sdc $::flow_sdc
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Supply pins of cells added since the grid get their nets here.
proc save_stage {name {formats {}}} {
    global_connect
    write_db $::build_dir/$name.odb
    if {"def" in $formats}     { write_def $::build_dir/$name.def }
    if {"verilog" in $formats} { write_verilog $::build_dir/$name.v }
}
