# ----------------------------------------------------------------------
# check_constraints.tcl: constraints and supplies of a saved stage
# ----------------------------------------------------------------------

# A copy of ffe_lane.func.sdc with adc_valid renamed fails with:
#   FAIL .../unmatched.sdc: no match for get_ports adc_valid_lost

source flow/ffe_lane/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

# Stage and constraints
set stage $::env(CHECK_STAGE)
set sdc   $::env(CHECK_SDC)

set_thread_count $threads
read_db $build_dir/$stage.odb
read_libraries
watch_queries
read_sdc $sdc

# Unmatched names
set failures {}
foreach query $::empty_queries { lappend failures "$sdc: no match for $query" }

# Unconstrained pins and supplies
if {![check_setup -verbose]} { lappend failures "$sdc: check_setup found unconstrained or unclocked pins" }
lappend failures {*}[check_supplies {VDD VSS} [expr {$stage eq "6_detail_place"}]]

# Verdict
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_constraints: [llength $failures] failures in $stage with $sdc"
    exit 1
}
puts "check_constraints: $stage with $sdc is clean"
