# ----------------------------------------------------------------------
# flat_ir.tcl: static drop of top and tiles in one grid
# ----------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set def        $::env(FLAT_IR_DEF)
set sources    $::env(FLAT_SOURCES)
set top_power  $::env(FLAT_TOP_POWER)
set tile_power $::env(FLAT_TILE_POWER)
set scale      $::env(FLAT_IR_SCALE)
set limit      $::env(FLAT_IR_LIMIT)
set supply     $::env(FLAT_SUPPLY)
set report     $::env(FLAT_REPORT)
set origin     $::env(FLAT_POWER_ORIGIN)

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach file [list $def $sources $top_power {*}$tile_power] {
    if {![file exists $file] || [file size $file] == 0} { fail "missing input $file" }
}
if {[llength $failures]} {
    puts "flat_ir: not run"
    exit 1
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $def

# The layer values below are in the Liberty's units (kohm, um), so the
# Liberty comes first. Cell powers are set one by one further down.
source [file join [file dirname [info script]] liberty.tcl]
foreach file [corner_libraries $platform TT] { read_liberty $file }

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set lanes [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^(u_lane[0-9]+)/} [$inst getName] -> lane]} continue
    set lane
}]]
if {[llength $lanes] != 8} { fail "expected the cells of 8 tiles in $def, found [llength $lanes]" }

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

proc read_power {path prefixes} {
    set file [open $path]
    gets $file header
    if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
        close $file
        fail "$path: unknown header"
        return {}
    }
    set watts {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        # A tile copy of the top's table stands for cells that the tile's own table gives.
        if {[regexp {^u_lane[0-9]+$} $name]} continue
        foreach prefix $prefixes { dict set watts $prefix$name $total }
    }
    close $file
    return $watts
}

set watts [read_power $top_power {""}]
if {$tile_power ne ""} {
    set watts [dict merge $watts [read_power $tile_power [lmap lane $lanes { string cat $lane / }]]]
}

# Every cell that has a supply current must have a power. Taps, fillers
# and decaps draw none that counts here.
set total 0.0
set unpowered {}
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [expr {$scale * [dict get $watts $name]}]
        set_pdnsim_inst_power -inst $name -power $power
        set total [expr {$total + $power}]
        incr matched
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend unpowered $name
    }
}
if {[llength $unpowered]} {
    fail "[llength $unpowered] cells have no power, first [lrange $unpowered 0 4]"
}
if {$matched != [dict size $watts]} {
    fail "[expr {[dict size $watts] - $matched}] instances of the power tables are not in $def"
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Each feed point is a 1.6 um square, the width of the M9 strap under
# the bump.
set nets {}
set file [open $sources]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
        lappend nets $net
        set feeds($net) {}
    } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        if {$layer ne "M9"} { fail "$sources: feed point on $layer, not on the M9 straps" }
        lappend feeds($net) [list $x $y]
    }
}
close $file
if {[lsort $nets] ne {VDD VSS}} { fail "$sources: feed points for [lsort $nets], not for VDD and VSS" }

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

if {[llength $failures]} {
    puts "flat_ir: FAIL before the analysis"
    exit 1
}

file mkdir [file dirname $report]
set folder [file dirname $report]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set rows {}
foreach net {VDD VSS} level [list $supply 0] {
    set vsrc $folder/$net.vsrc
    set file [open $vsrc w]
    foreach feed $feeds($net) { puts $file "[lindex $feed 0], [lindex $feed 1], 1.6, $level" }
    close $file

    set voltages $folder/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

    # Least and worst drop of each tile and of the spine. A tile's spread
    # between the two is close to its own share.
    foreach region [list spine {*}$lanes] {
        set worst($region) 0.0
        set least($region) $supply
    }
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set region spine
        regexp {^(u_lane[0-9]+)/} [lindex $fields 0] -> region
        if {$drop > $worst($region)} { set worst($region) $drop }
        if {$drop < $least($region)} { set least($region) $drop }
    }
    close $file
    foreach region [list spine {*}$lanes] {
        lappend rows [list $net $region $least($region) $worst($region)]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open $report w]
puts $file "method        flat, the top and all eight tiles in one grid ($cells cells)"
puts $file "layout        $def"
puts $file "power         $origin"
puts $file "              $top_power"
if {$tile_power ne ""} { puts $file "              $tile_power, for each tile" }
puts $file [format "scale         %.2f, %.3f mW in all" $scale [expr {$total * 1e3}]]
puts $file "supply        $supply V"
puts $file "feed points   $sources"
puts $file "M8, M9        8.4e-3 and 8.9e-3 kohm/um by set_layer_rc"
puts $file [format "limit         %.2f %%" $limit]
puts $file ""
puts $file [format "%-5s %-8s %9s %9s %8s" net region least_mV worst_mV worst_pct]
foreach net {VDD VSS} { set net_worst($net) 0.0 }
foreach row $rows {
    lassign $row net region lowest drop
    puts $file [format "%-5s %-8s %9.2f %9.2f %8.3f" $net $region [expr {$lowest * 1e3}] [expr {$drop * 1e3}] \
        [expr {100 * $drop / $supply}]]
    if {$drop > $net_worst($net)} { set net_worst($net) $drop }
}
close $file

set summary {}
foreach net {VDD VSS} {
    set percent [expr {100 * $net_worst($net) / $supply}]
    lappend summary [format "%s %.3f%%" $net $percent]
    if {$percent > $limit} { fail [format "%s drops %.3f%% at %.2f times the power, over %.2f%%" $net $percent $scale $limit] }
}

if {[llength $failures]} {
    puts "flat_ir: FAIL, [join $summary {, }]"
    exit 1
}
puts [format "flat_ir: %s at %.2f times the power (%.3f mW), limit %.2f%%, PASS" [join $summary {, }] $scale [expr {$total * 1e3}] $limit]
