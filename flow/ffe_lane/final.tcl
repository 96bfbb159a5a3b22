# ----------------------------------------------------------------------
# final.tcl: routed database, DEF and netlist for sign-off
# ----------------------------------------------------------------------

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl

set_thread_count $threads
read_db $build_dir/$::env(FINAL_INPUT).odb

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

# Spares as placed before global placement
set failures [check_spares $build_dir/reports/4_spares.cells]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "final: [llength $failures] spare cells differ from their placement" }
puts "final: every spare cell kept its master, place and ties"
