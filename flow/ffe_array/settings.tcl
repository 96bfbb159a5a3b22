# ----------------------------------------------------------------------
# settings.tcl: top layout settings by stage
# ----------------------------------------------------------------------

set design      ffe_array
set build_dir   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ffe_array"}]
set netlist     $build_dir/synth/ffe_array.v
set flow_sdc    constraints/ffe_array.flow.sdc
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
set slvt_cells  {*_ASAP7_75t_SL}
set slvt_cap    [expr {[info exists ::env(CHECK_SLVT_CAP)] ? $::env(CHECK_SLVT_CAP) : 0.28}]

# The tile abstract, and its slow view once the tile flow writes one
set tile_lef    [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$build_dir/tile/ffe_lane.lef"}]
set tile_libs   [expr {[info exists ::env(TILE_LIBS)] ? $::env(TILE_LIBS) : ""}]
lappend liberty_files {*}$tile_libs

# Tile Liberty by corner for the stages after placement
set tile_view_dir [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/ffe_lane/views"}]
set tile_views  [dict create SS $tile_view_dir/ffe_lane.ss.lib FF $tile_view_dir/ffe_lane.ff.lib \
                             TT $tile_view_dir/ffe_lane.tt.lib]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Lengths in um. The strap period is 40 rows of 0.27 um. Each edge band
# of port buffer rows is half a period, the repeat of the M8 pattern, so
# that every tile still meets M8 as before.
set floorplan [dict create \
    site_width      0.054 \
    tile_grid       0.048 \
    row_height      0.27  \
    strap_period    10.8  \
    channel_max     12.0  \
    keepout_size    40.0  \
    keepout_gap     4.0   \
    keepout_halo    2.0   \
    corridor_min    8.0   \
    band_height     5.4   \
    edge_margin     5.0   \
    bump_pitch      50.0  \
    bump_pad        16.0  \
]

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set tap_spacing 20

# Guides: the share of the east end that its cells may fill, its least
# width, and the region type
set guide_density 0.5
set east_end_min  30.0
set guide_type    SUGGESTED

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width     0.018
set m5_strap       {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap       {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap       {width 0.544               pitch 10.8 offset 1.35}

# M8 every quarter strap period, VDD on whole and half periods and VSS
# between, so that the pattern is its own mirror image about the north
# row's tile origins. Its straps stand 1.1 um apart, over the 1.0 um that
# wide metal needs. M9 in pairs under the bump columns, VDD west, and on
# a quarter of the bump pitch between them.
set m8_width       1.6
set m9_width       2.0
set m9_pair_offset 3.0
set m9_pitch       12.5
set pll_clearance  2.0

# The deck wants 45 nm between V6 cuts and more room between V8 cuts than
# pdngen leaves.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set east_pin_table [expr {[info exists ::env(EAST_PIN_TABLE)] ? $::env(EAST_PIN_TABLE) : "flow/ffe_array/east_pins.tsv"}]
set clock_layer M5
set pin_length  0.5

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# One cluster: cell, master and row (0 the lower), as in the tile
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
set spare_tied_high {nor0 nor1 aoi22}

# The spare flops hang on the net of the top's ungated registers.
set spare_clock     u_clock_mux.u_mux/Y

# Cluster lane<L> stands in the middle of lane L's half of the spine,
# the inset in um west of the east end of its guide. The four east
# clusters stand on a 2 x 2 grid across the east end's least width.
set spare_lane_inset 10.0
set spare_east_grid  {2 2}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
set place_density     0.55

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set port_buffer_cell BUFx4_ASAP7_75t_R
set unbuffered_ports {clk scan_clk test_mode scan_en}

set slew_margin     10
set cap_margin      10
set max_wire_length 150
set setup_margin    20
set repair_effort   normal

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Units at the east end, which take their clock from a branch of their own
set east_end_units {u_decoder.* u_top_regs.* u_supervisor.* u_aligner.* u_reset_sync.* spare_east_*}

set trunk_cell        BUFx12f_ASAP7_75t_R
set delay_cell        BUFx4_ASAP7_75t_R
set leaf_cells        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set trim_cells        [lmap size {3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx$size _ASAP7_75t_R }]
set clock_wire_layer  M5
set clock_max_slew    50

# Mean clock arrival at the tile's registers from its clk pin in ps, on
# the tile's extracted wires, from the tile's own clock reports. A figure
# written here went stale as the tile's tree changed.
set tile_clock_dir [expr {[info exists ::env(TILE_CLOCKS)] ? $::env(TILE_CLOCKS) : "build/ffe_lane/reports"}]

proc tile_insertion {corner} {
    set report $::tile_clock_dir/final.clock_func.$corner.rpt
    if {![file exists $report]} { error "settings: no tile clock report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^latency_mean\s+([0-9.]+)$} $text -> mean]} {
        error "settings: no latency_mean in $report"
    }
    return $mean
}

# The tile's registers are balanced this far ahead of the top's at SS.
# Without the band buffers the sample ports missed hold at FF unless the
# tiles led by 40 ps. The buffers now give that hold, and a lead would
# move the array's mean clock arrival ahead of the top's own registers,
# against which the port budgets of flat timing count. Balanced with whole
# delay cells, the top's branches come out 7 to 25 ps after the tiles; a
# lag of 12 or 6 ps to meet them cost the sample pins' hold and the cfg_
# paths' setup more than it gave flat timing (run 022, section 11).
set tile_lead         0

# First guess of one delay cell's delay at SS in ps, and the most rounds
# of the branch balance
set delay_step        35
set balance_rounds    6

# ----------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------

set hold_margin       10

# That repair pads with LVT buffers. The cfg_ input-port paths need some
# 40 ps of hold delay at FF within about 100 ps of setup at SS, which is
# 2.3 ps of setup a ps of hold at most; the RVT buffers that the repair
# took cost about 2.4 there, and LVT BUFx2 cost 2.0 to 2.2 (run 036).
set rvt_buffers       {BUFx*_ASAP7_75t_R}

# The timing ECO may put two fast buffers before a guarded pin. The cfg_
# paths' hold at shift FF needs up to 15 ps within their setup at SS, and
# one buffer and its driver gave 11.7 ps in a trial of release 1.6. On
# five of these endpoints a BUFx2 cost 1.85 to 2.00 (SLVT) and 1.99 to
# 2.17 (LVT) times its hold gain at FF in setup at SS (run 036).
set eco_fast_buffers  2
set eco_fast_price    2.2

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_threads     8
set clock_min_layer   M4
set layer_adjustment  0.25
set fill_cells        {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                       DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Cells without logic, which the final netlist leaves out
set physical_cells    [list $tap_cell {*}$fill_cells]

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, in the units of setRC.tcl.
set m8_resistance  8.4e-3
set m9_resistance  8.9e-3
set supply_voltage 0.7
set power_cycles   512

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable       scan_en
set scan_chains       {16 17}
set scan_exclude      {u_reset_sync.*}
set scan_column_width 6.0
