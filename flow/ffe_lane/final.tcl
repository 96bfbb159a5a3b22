# ----------------------------------------------------------------------
# final.tcl: routed database, DEF and netlist for sign-off
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl

set_thread_count $threads
read_db $build_dir/8_route.odb

# Written before any extraction, which would drop the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set block [ord::get_db_block]
set fills 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fills }
}
puts "final: [llength [$block getInsts]] instances, $fills fill cells, [llength [$block getNets]] nets"
