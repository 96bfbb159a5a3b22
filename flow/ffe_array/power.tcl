# ----------------------------------------------------------------------
# power.tcl: top workload power at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner   $::env(POWER_CORNER)
set activity $::env(POWER_ACTIVITY)
set spef     $::env(POWER_SPEF)
set upper    [string toupper $corner]
set libraries [kit_liberty $upper]

# Nominal supply and temperature of a Liberty file
proc liberty_nominal {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set text [read $channel 50000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
        error "power: no nominal voltage in $file"
    }
    list $voltage $temperature
}

# The tile's view must be of the same corner as the kit's cells.
set tile_view [dict get $tile_views $upper]
lassign [liberty_nominal [lindex $libraries 0]] supply temperature
foreach file [concat $libraries [list $tile_view]] {
    if {[lindex [liberty_nominal $file] 0] != $supply} {
        error "power: $file is not at the corner's $supply V"
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The tile's view times the tiles' pins and holds no power, so the
# tiles' own power comes from the tile's run at the same corner.
set ::clock_tree_built 1
set_thread_count $threads
foreach file $libraries { read_liberty $file }
read_liberty $tile_view
read_db $build_dir/10_final.odb
read_sdc constraints/ffe_array.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# Each line of the annotation gives a pin, with dots for the hierarchy and
# Tcl escapes, its transitions per second and its duty.
set rates {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set rates [subst -nocommands -novariables $name] [list $rate $duty]
    }
}
close $channel
if {![dict size $rates]} { error "power: no pin activity in $activity" }

# Densities are given per ps, the time unit of the kit's Liberty.
foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $rates $name]} continue
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
}
set pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground}} continue
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $rates $name]} { lappend missing [get_full_name $pin]; continue }
    lassign [dict get $rates $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
    if {![info exists probe] && $rate > 0} { set probe [list $pin $rate] }
}

# The timer reads activity back per second, which shows the unit was right.
lassign $probe pin rate
set read [lindex [get_property $pin activity] 0]
if {abs($read / $rate - 1.0) > 1e-3} {
    error "power: [get_full_name $pin] reads $read transitions per second, annotated $rate"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

with_output_to_variable text { report_power -digits 6 }
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "power: no $group row in the power report"
    }
    dict set groups $group [list $internal $switching $leakage $total]
}

file mkdir $build_dir/power
set file [open $build_dir/power/missing.$corner.txt w]
puts $file [join $missing \n]
close $file

set file [open $build_dir/power/workload.$corner.rpt w]
puts $file "design        ffe_array"
puts $file "corner        $corner"
puts $file "liberty       [file tail [lindex $libraries 0]]"
puts $file "supply_v      $supply"
puts $file "temperature_c $temperature"
puts $file "spef          $spef"
puts $file "activity      $activity"
puts $file "pins          $pins"
puts $file "unannotated   [llength $missing]"
puts $file ""
puts $file [format "%-14s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
dict for {group values} $groups {
    puts $file [format "%-14s %12.4f %12.4f %12.4f %12.4f" $group {*}[lmap value $values { expr {$value * 1e3} }]]
}
close $file

set total [expr {([lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3]) * 1e3}]
puts [format "power_%s: top cells %.3f mW at %s V, %d of %d pins annotated" $corner $total $supply \
    [expr {$pins - [llength $missing]}] $pins]
if {[llength $missing]} {
    puts "FAIL [llength $missing] pins have no workload activity, first [lindex $missing 0]"
    exit 1
}
