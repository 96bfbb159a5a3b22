# ----------------------------------------------------------------------
# scan_chains.tcl: scan links and clock cells of one level
# ----------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/asap7
set level       $::env(HOLD_LEVEL)
set corner      $::env(HOLD_CORNER)
set netlist     $::env(HOLD_NETLIST)
set liberty     $::env(HOLD_LIBERTY)
set tile        $::env(HOLD_TILE)
set clock_ports $::env(HOLD_CLOCK_PORTS)
set inverters   $::env(HOLD_CLOCK_INVERTERS)
set out         $::env(HOLD_OUT)
set title       "scan_chains: $level"

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "$::title FAIL"
        exit 1
    }
}

foreach file [list $netlist {*}$liberty] {
    if {![file exists $file] || [file size $file] == 0} { fail "missing input $file" }
}
stop_on_failures

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

source tests/flat/liberty.tcl
foreach file [corner_libraries $platform [string toupper $corner]] { read_liberty $file }
foreach file $liberty { read_liberty $file }
read_verilog $netlist
link_design $level

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

# Buffers, inverters and delay cells: one input, one output, no state
set single_stage {}
proc single_stage {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::single_stage $master]} {
        set inputs  [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        dict set ::single_stage $master [expr {[llength $inputs] == 1 && [llength $outputs] == 1 \
            && ![dict exists $::registers [get_full_name $cell]]}]
    }
    return [dict get $::single_stage $master]
}

proc loads {net} {
    get_pins -quiet -of_objects $net -filter "direction == input"
}

proc output_net {cell} {
    get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

set scan_outputs {}
foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} { dict set scan_outputs [get_full_name $port] 1 }
}

# ----------------------------------------------------------------------
# Clock gate of each flop
# ----------------------------------------------------------------------

# The clock gate that drives a clock pin through buffers and inverters,
# or - where the pin hangs on the root clock without one
set gate_of_net {}
proc clock_gate {pin} {
    set net [get_nets -quiet -of_objects $pin]
    set walked {}
    set gate -
    while {$net ne ""} {
        set name [get_full_name $net]
        if {[dict exists $::gate_of_net $name]} {
            set gate [dict get $::gate_of_net $name]
            break
        }
        lappend walked $name
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gate [get_full_name $cell]
            break
        }
        if {![single_stage $cell]} break
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    foreach name $walked { dict set ::gate_of_net $name $gate }
    return $gate
}

set scan_flops {}
foreach cell [all_registers -cells] {
    set scan_input [get_pins -quiet -of_objects $cell -filter "name == SI"]
    if {$scan_input eq ""} continue
    set clock [get_pins -of_objects $cell -filter "name == CLK"]
    if {$clock eq ""} {
        fail "[get_full_name $cell] has a scan input but no CLK pin"
        continue
    }
    dict set scan_flops [get_full_name $cell] [clock_gate $clock]
}
if {![dict size $scan_flops]} { fail "$netlist holds no scan flop" }
stop_on_failures

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Every scan input, tile scan input and scan_out port that a net reaches
# through single-stage cells, each with the cells and nets on the way.
# Functional loads of the same nets end the search.
proc scan_successors {net} {
    set found {}
    set pending [list [list $net {} [list [get_full_name $net]]]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net cells nets
        set name [get_full_name $net]
        if {[dict exists $::scan_outputs $name]} { lappend found [list port $name $cells $nets ""] }
        foreach load [loads $net] {
            set cell [get_cells -of_objects $load]
            set instance [get_full_name $cell]
            set pin [get_property $load lib_pin_name]
            if {[dict exists $::scan_flops $instance] && $pin eq "SI"} {
                lappend found [list flop $instance $cells $nets $cell]
            } elseif {$::tile ne "" && [get_property $cell ref_name] eq $::tile && [string match scan_in* $pin]} {
                lappend found [list tile [get_full_name $load] $cells $nets $load]
            } elseif {[single_stage $cell] && $instance ni $cells} {
                set next [output_net $cell]
                if {$next ne ""} {
                    lappend pending [list $next [concat $cells [list $instance]] \
                        [concat $nets [list [get_full_name $next]]]]
                }
            }
        }
    }
    return $found
}

proc gate_name {kind name} {
    switch $kind {
        flop    { return [dict get $::scan_flops $name] }
        port    { return port }
        default { return tile }
    }
}

set chains {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { fail "$level has no scan_in port" }
stop_on_failures

set table [open $out.chains.tsv w]
puts $table "# level $level"
puts $table "# scan_flops [dict size $scan_flops]"
puts $table "# chains [llength $chains]"
puts $table [join {chain kind from to from_gate to_gate cells nets} \t]

set visited {}
set scan_link_cells {}
foreach chain $chains {
    set kind port
    set from "scan_in\[$chain\]"
    set net [get_nets -quiet $from]
    while {1} {
        if {$net eq ""} {
            fail "chain $chain stops at $from, which drives no net"
            break
        }
        set found [scan_successors $net]
        if {[llength $found] != 1} {
            set names [lmap item $found { lindex $item 1 }]
            if {![llength $found]} {
                fail "chain $chain stops at $from, which reaches no scan input or scan_out port"
            } else {
                fail "chain $chain forks at $from to [llength $found] scan inputs: [lrange $names 0 3]"
            }
            break
        }
        lassign [lindex $found 0] next_kind next cells nets object
        if {$kind eq "port"} {
            set row input
        } elseif {$next_kind eq "port"} {
            set row output
        } elseif {"tile" in [list $kind $next_kind]} {
            set row boundary
        } else {
            set row link
        }
        puts $table [join [list $chain $row $from $next [gate_name $kind $from] [gate_name $next_kind $next] \
            [join $cells " "] [join $nets " "]] \t]
        foreach cell $cells { dict set scan_link_cells $cell 1 }

        if {$next_kind eq "port"} {
            if {$next ne "scan_out\[$chain\]"} { fail "chain $chain from scan_in\[$chain\] ends at $next" }
            break
        }
        if {$next_kind eq "tile"} {
            # A tile's own chain, which the tile's record walks
            set cell [get_cells -of_objects $object]
            set output [string map {scan_in scan_out} [get_property $object lib_pin_name]]
            set net ""
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $pin lib_pin_name] eq $output} { set net [get_nets -quiet -of_objects $pin] }
            }
            set output [get_full_name $cell]/$output
            puts $table [join [list $chain tile $next $output tile tile "" ""] \t]
            set kind tile
            set from $output
            continue
        }
        if {[dict exists $visited $next]} {
            fail "chain $chain reaches $next a second time"
            break
        }
        dict set visited $next $chain
        set kind flop
        set from $next
        set net [output_net $object]
    }
}
close $table

set missing {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $visited $name]} { lappend missing $name }
}
if {[llength $missing]} {
    fail "[llength $missing] of [dict size $scan_flops] scan flops are on no chain, first [lrange $missing 0 3]"
}
stop_on_failures

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Everything that the clock ports reach through combinational cells and
# clock gates, up to the register and tile clock pins. The masters of its
# single-stage cells are the tree's.
set clock_cells {}
set masters {}
set pending {}
foreach port $clock_ports {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        fail "no clock port $port in $level"
        continue
    }
    lappend pending $net
}
set seen_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $seen_nets $name]} continue
    dict set seen_nets $name 1
    foreach load [loads $net] {
        set cell [get_cells -of_objects $load]
        set instance [get_full_name $cell]
        if {[dict exists $registers $instance] || [dict exists $clock_cells $instance]} continue
        set master [get_property $cell ref_name]
        dict set clock_cells $instance $master
        if {[single_stage $cell]} { dict set masters $master 1 }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { lappend pending $next }
        }
    }
}
if {![dict size $clock_cells]} { fail "the clock ports $clock_ports reach no clock tree cell" }
stop_on_failures

# ----------------------------------------------------------------------
# Clock cells off the clock network
# ----------------------------------------------------------------------

# The library's clock inverters count wherever they are used
foreach cell [get_cells -quiet * -filter "ref_name =~ $inverters"] { dict set masters [get_property $cell ref_name] 1 }

# Cells on the scan_en tree
set scan_enable_cells {}
set pending [get_nets -quiet scan_en]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [loads $net] {
        set cell [get_cells -of_objects $load]
        set instance [get_full_name $cell]
        if {![single_stage $cell] || [dict exists $scan_enable_cells $instance]} continue
        dict set scan_enable_cells $instance 1
        set next [output_net $cell]
        if {$next ne ""} { lappend pending $next }
    }
}

set table [open $out.clock_cells.tsv w]
puts $table [join {cell master place} \t]
foreach master [lsort [dict keys $masters]] {
    foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
        set instance [get_full_name $cell]
        if {[dict exists $clock_cells $instance]} {
            set place "clock network"
        } elseif {[dict exists $scan_link_cells $instance]} {
            set place "scan link"
        } elseif {[dict exists $scan_enable_cells $instance]} {
            set place "scan enable"
        } else {
            set place "data"
        }
        puts $table [join [list $instance $master $place] \t]
    }
}
close $table

puts [format "%s, %d scan flops in %d chains, %d clock network cells, %d clock masters" $title \
    [dict size $scan_flops] [llength $chains] [dict size $clock_cells] [dict size $masters]]
