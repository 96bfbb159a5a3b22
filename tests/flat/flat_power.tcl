# ----------------------------------------------------------------------
# flat_power.tcl: power of every instance, flat, typical corner
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   TT
set sdc      constraints/ffe_array.func.sdc
set clocks   $::env(FLAT_CLOCKS)
set table    $::env(FLAT_POWER)
set activity $::env(FLAT_ACTIVITY)
set title    "flat_power"

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Until the workload's dump exists, every net toggles at one rate. At 0.2
# per cycle this gives about eight times the power that random samples
# carried through the logic from the ports give, so it errs high.
set_power_activity -global -activity $activity -duty 0.5

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

set power {}
set masters {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    dict set power $name [sta::instance_power $cell [sta::cmd_scene]]
    dict set masters $name [get_property $cell ref_name]
}

# A placed netlist has no tree, so the driver of each clock net carries
# the switching of the whole net in one cell. That power is shared among
# the net's loads, near which the tree's buffers will stand.
if {$clocks eq "ideal"} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        foreach driver [get_pins -quiet -leaf -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    dict for {name driver} $drivers {
        set cell [get_full_name [get_cells -of_objects $driver]]
        set loads [get_pins -leaf -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        lassign [dict get $power $cell] internal switching leakage total
        dict set power $cell [list $internal 0.0 $leakage [expr {$total - $switching}]]
        set share [expr {$switching / [llength $loads]}]
        foreach load $loads {
            set sink [get_full_name [get_cells -of_objects $load]]
            lassign [dict get $power $sink] internal switching leakage total
            dict set power $sink [list $internal [expr {$switching + $share}] $leakage [expr {$total + $share}]]
        }
    }
}

file mkdir [file dirname $table]
set file [open $table w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
dict for {name values} $power {
    puts $file [join [list [string map {\\ {}} $name] [dict get $masters $name] {*}$values] \t]
    set total [expr {$total + [lindex $values 3]}]
}
set count [dict size $power]
close $file

report_power -digits 4

if {[llength $failures]} {
    puts "$title: FAIL"
    exit 1
}
puts [format "flat_power: %d instances, %.3f mW at activity %s per cycle, written to %s" $count [expr {$total * 1e3}] $activity $table]
