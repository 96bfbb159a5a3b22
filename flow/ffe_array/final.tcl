# ----------------------------------------------------------------------
# final.tcl: final database, DEF and netlist of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source flow/common/setup.tcl
source flow/common/spares.tcl

set ::clock_tree_built 1
open_corners $::env(FINAL_INPUT)
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build_dir/10_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Spares as placed before global placement
set failures [check_spares $build_dir/reports/4_spares.cells]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "10_final: [llength $failures] spare cells differ from their placement" }
puts "10_final: every spare cell kept its master, place and ties"

# ----------------------------------------------------------------------
# Extracted timing at SS and FF
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
file mkdir $build_dir/reports
set report $build_dir/reports/10_final.rpt
set file [open $report w]
puts $file "stage        10_final"
puts $file "parasitics   extracted, SS setup, SS and FF hold, flow constraints"
foreach corner {ss ff} {
    puts $file [format "%-12s setup %7.1f ps  hold %7.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $file
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "10_final: setup wns %.1f ps, hold wns %.1f ps, extracted" [worst_slack -max] [worst_slack -min]]
