# ----------------------------------------------------------------------
# bumps.tcl: bump map and the top's supply feed points
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set geometry [array_geometry {*}[tile_size_from_lef $tile_lef]]
set bumps [bump_map $geometry]
set output [file join $build_dir bumps]
file mkdir $output

# ----------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------

set file [open $output/bumps.tsv w]
puts $file "name\tnet\tx_um\ty_um\trole"
foreach bump $bumps {
    lassign $bump name net x y role
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%s" $name $net $x $y $role]
}
close $file

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Each array bump feeds the M9 strap of its own net under its pad, VDD
# west of the column and VSS east of it. Points along the strap under the
# pad stand in for the pad's contact, which one point would understate.
set reach [expr {[dict get $floorplan bump_pad] / 2 - $m9_width}]
set steps {-1.0 -0.5 0.0 0.5 1.0}
set points {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump name net x y role
    if {$role ne "array"} continue
    set strap_x [expr {$net eq "VDD" ? $x - $m9_pair_offset : $x + $m9_pair_offset}]
    foreach step $steps {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $reach}]]
    }
}

set file [open $output/power_sources.toml w]
puts $file "# Supply feed points of ffe_array: layer, x and y in um, [llength $steps] on each array bump's strap"
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join [dict get $points $net] ",\n    "],"
    puts $file "\]"
}
close $file

set counts {}
foreach bump $bumps { dict incr counts "[lindex $bump 4] [lindex $bump 1]" }
puts "bumps: [llength $bumps] on the die, [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"
puts "bumps: map in $output/bumps.tsv, feed points in $output/power_sources.toml"
