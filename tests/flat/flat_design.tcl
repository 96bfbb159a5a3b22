# ----------------------------------------------------------------------
# flat_design.tcl: both levels linked flat with their parasitics
# ----------------------------------------------------------------------

# The caller sets platform, corner, sdc and title (its name in messages).

set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set tile_spefs   $::env(FLAT_TILE_SPEFS)

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Inputs
foreach file [list $sdc $top_netlist $tile_netlist $top_spef {*}$tile_spefs] {
    if {![file exists $file] || [file size $file] == 0} { fail "missing input $file" }
}
if {[llength $failures]} {
    puts "$title: not run"
    exit 1
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] liberty.tcl]
foreach file [corner_libraries $platform $corner] { read_liberty $file }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ffe_array

set lanes [lsort [lmap cell [get_cells u_lane*] { get_full_name $cell }]]
if {[llength $lanes] != 8} { fail "expected 8 tile instances, found [llength $lanes]" }
if {[llength $tile_spefs] != [llength $lanes]} {
    fail "[llength $tile_spefs] tile SPEF files for [llength $lanes] tile instances"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $top_spef
foreach lane $lanes spef $tile_spefs {
    if {$lane ne "" && $spef ne ""} { read_spef -path $lane $spef }
}

# Tie cells and outputs that drive nothing have no wire, so they are the
# only drivers that may stay without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set excused 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] || [llength $loads] == 0} {
        incr excused
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}
