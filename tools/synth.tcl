# ----------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at the SS corner
# ----------------------------------------------------------------------

# Words: top NAME out DIR sdc FILE sources {FILES} [blackbox {MODULES}]
# [hierarchy 0|1] [threads N]
set options [dict merge {blackbox {} hierarchy 1 threads 4} $argv]
foreach key {top out sdc sources} {
    if {![dict exists $options $key]} { error "synth.tcl: missing word '$key'" }
}
set top    [dict get $options top]
set out    [dict get $options out]
set_thread_count [dict get $options threads]
file mkdir $out

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {R L} {
    set tag [expr {$vt eq "R" ? "RVT" : "LVT"}]
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan flops come in by the layout's swap.
# The asynchronous flop stays free for the top's reset synchronizer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Every RTL register keeps its flop and its polarity, so that the scan
# chains, the equivalence check and sign-off's register pairing see the
# source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept units give every cell its unit's path in the flat netlist, which
# the placement guides query.
if {[dict get $options hierarchy]} {
    set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

set read_options {}
foreach module [dict get $options blackbox] { lappend read_options -blackbox $module }
read_rtl -top $top {*}$read_options {*}[dict get $options sources]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Both ties of every metal revision bit stay, the open one included, so
# that a metal-only change can move the bit to its other tie.
set_dont_touch [get_cells -quiet -hierarchical {u_tiehi u_tielo}]

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort high -stages $out/stages

report_results            > $out/results.txt
report_cell_usage -flat   > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate           > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v

