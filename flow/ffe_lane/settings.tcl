# ----------------------------------------------------------------------
# settings.tcl: lane tile layout settings by stage
# ----------------------------------------------------------------------

set design      ffe_lane
set build_dir   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ffe_lane"}]
set netlist     $build_dir/synth/ffe_lane.v
set flow_sdc    constraints/ffe_lane.flow.sdc
set threads     4
set platform    $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    lappend liberty_files \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set wire_rc     $platform/setRC.tcl
# Repair in release 1.4 took a clock inverter (CKINVDCx20) onto a scan
# path. The clock trees use buffers alone, so clock inverters stay out.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICG* CKINVDC*}

# SLVT is held back until setup repair, which may take it up to the cap.
set slvt_cells  {*_ASAP7_75t_SL}
set slvt_cap    0.28

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization_target 0.54
set m8_period   10.8
set row_height  0.27
set site_width  0.054
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set tap_spacing 20

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Plain flops map to the scan flop of the same drive and threshold.
set scan_swap   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chains {0 1}
set scan_column_width 6.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width      0.018
set m5_strap        {-width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3}
set m6_strap        {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513}

# VDD and VSS alternate every 5.4 um on M7.
set m7_strap        {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.35}

# The deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm.
set m6_m7_cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer       M5
set sample_ports    {adc_data adc_valid}
set clock_pin       clk

# The PLL keep-out covers the outer 14 um of the north edge of lanes 1
# and 2, and its halo adds 4 um more.
set pin_end_clearance [expr {14.0 + 4.0}]

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# One cluster: cell, master and row (0 the lower)
set spare_cells {
    dff0   SDFHx1_ASAP7_75t_R   0
    nand0  NAND2x1_ASAP7_75t_R  0
    nand1  NAND2x1_ASAP7_75t_R  0
    nor0   NOR2x1_ASAP7_75t_R   0
    nor1   NOR2x1_ASAP7_75t_R   0
    inv0   INVx1_ASAP7_75t_R    0
    aoi22  AOI22x1_ASAP7_75t_R  0
    tielo  TIELOx1_ASAP7_75t_R  0
    dff1   SDFHx1_ASAP7_75t_R   1
    inv1   INVx1_ASAP7_75t_R    1
    xnor2  XNOR2x1_ASAP7_75t_R  1
    ao22   AO22x1_ASAP7_75t_R   1
    buf    BUFx2_ASAP7_75t_R    1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}

# The NOR and AOI inputs go to the tie-high and all others to the
# tie-low, so that each tie has loads and an ECO finds both constants in
# every cluster.
set spare_tied_high {nor0 nor1 aoi22}
set spare_clock     clk

# Cluster centres in um from the die origin, on a grid staggered 12 um
# apart in x and 13.4 um in y, which leaves no point much more than 10 um
# from a centre. Stock placement spreads the products and adder trees over all
# but the north edge, on the east side in one build and the west in the
# next, so the grid covers the whole tile. The band is the four southern
# rows (spare_band_boxes) and the core the row along the spine pins.
set spare_band_boxes {{0 0 64.8 52.3}}
set spare_clusters {
    band {
        {3.5 5.4}  {10 5.4}   {22 5.4}   {34 5.4}   {46 5.4}   {58 5.4}
        {4 18.8}   {16 18.8}  {28 18.8}  {40 18.8}  {52 18.8}  {61 18.8}
        {10 32.2}  {22 32.2}  {34 32.2}  {46 32.2}  {58 32.2}
        {4 45.6}   {16 45.6}  {28 45.6}  {40 45.6}  {52 45.6}  {61 45.6}
    }
    core {
        {10 59.0}  {22 59.0}  {34 59.0}  {46 59.0}  {58 59.0}
    }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6
set place_density     0.62

# Stock placement is kept. The data-flow guides held their bands, but cost
# a tenth more wire and no slack over three seeds.
set use_guides        0
set place_seed        1

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set slew_margin       10
set cap_margin        10

# Every stage path at 0.800 ns carries 700 ps of cells, and repair to 0
# left 61 of them under the sign-off margin of 20 ps (run 020).
set setup_margin      20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, near M2's. The tree's
# upper levels run on M4 to M6, so M5 stands for them.
set clock_wire_layer  M5
set min_clock_layer   M4
set repair_corners    {ss ff}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew    15
set hold_margin       10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals stay on M2 to M6, and M7 holds only the supply pins.
set route_threads     8
set route_adjustment  0.25
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rc_rules          $platform/rcx_patterns.rules
