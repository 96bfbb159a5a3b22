# ----------------------------------------------------------------------
# workload_power.tcl: workload activity and power report
# ----------------------------------------------------------------------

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

# Supply and temperature of a corner, which every library must share
proc corner_nominal {libraries} {
    lassign [liberty_nominal [lindex $libraries 0]] supply temperature
    foreach file $libraries {
        if {[lindex [liberty_nominal $file] 0] != $supply} {
            error "power: $file is not at the corner's $supply V"
        }
    }
    list $supply $temperature
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# Sets the activity of every input and pin from the workload's annotation
# and returns the number of pins and the pins that it leaves out. Each
# line of the annotation gives a pin, with dots for the hierarchy and Tcl
# escapes, its transitions per second and its duty.
proc annotate_workload {activity} {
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
    list $pins $missing
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Power groups of the timer's report, in W
proc power_groups {} {
    with_output_to_variable text { report_power -digits 6 }
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "power: no $group row in the power report"
        }
        dict set groups $group [list $internal $switching $leakage $total]
    }
    return $groups
}

# Writes DIR/workload.CORNER.rpt and DIR/missing.CORNER.txt. The facts
# are a list of key and value pairs for the report's head.
proc write_power_report {dir corner facts missing groups} {
    file mkdir $dir
    set file [open $dir/missing.$corner.txt w]
    puts $file [join $missing \n]
    close $file

    set file [open $dir/workload.$corner.rpt w]
    foreach {key value} $facts { puts $file [format "%-13s %s" $key $value] }
    puts $file ""
    puts $file [format "%-14s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
    dict for {group values} $groups {
        puts $file [format "%-14s %12.4f %12.4f %12.4f %12.4f" $group {*}[lmap value $values { expr {$value * 1e3} }]]
    }
    close $file
}
