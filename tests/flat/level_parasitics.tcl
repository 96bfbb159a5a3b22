# ----------------------------------------------------------------------
# level_parasitics.tcl: one level's SPEF for flat timing
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set def      $::env(FLAT_DEF)
set spef     $::env(FLAT_SPEF)
set method   $::env(FLAT_PARASITICS)
set blocks   [expr {[info exists ::env(FLAT_BLOCK_LEFS)] ? $::env(FLAT_BLOCK_LEFS) : ""}]

foreach file [list $def {*}$blocks] {
    if {![file exists $file]} {
        puts "parasitics: FAIL missing $file"
        exit 1
    }
}

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $blocks { read_lef $lef }
source [file join [file dirname [info script]] liberty.tcl]
foreach file [corner_libraries $platform SS] { read_liberty $file }
read_def $def

# Parasitics
file mkdir [file dirname $spef]
switch $method {
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    estimate {
        source $platform/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
    }
    default {
        puts "parasitics: FAIL unknown method $method"
        exit 1
    }
}

if {![file exists $spef] || [file size $spef] == 0} {
    puts "parasitics: FAIL no SPEF written for $def"
    exit 1
}
puts [format "parasitics: %s %s -> %s, %d nets" $method $def $spef [llength [get_nets *]]]
