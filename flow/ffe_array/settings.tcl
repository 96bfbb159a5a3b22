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
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICG*}
set slvt_cells  {*_ASAP7_75t_SL}

# The tile abstract, and its slow view once the tile flow writes one
set tile_lef    [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$build_dir/tile/ffe_lane.lef"}]
set tile_libs   [expr {[info exists ::env(TILE_LIBS)] ? $::env(TILE_LIBS) : ""}]
lappend liberty_files {*}$tile_libs

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Lengths in um. The strap period is 40 rows of 0.27 um.
set floorplan [dict create \
    site_width      0.054 \
    row_height      0.27  \
    strap_period    10.8  \
    channel_max     12.0  \
    keepout_size    40.0  \
    keepout_gap     4.0   \
    keepout_halo    2.0   \
    corridor_min    8.0   \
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

# M8 VDD on whole strap periods and VSS on half periods, and an M9 pair
# under each bump column
set mesh_width     1.6
set m9_pair_offset 3.0
set pll_clearance  2.0

# The deck wants 45 nm between V6 cuts and more room between V8 cuts than
# pdngen leaves.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set east_layers {M4 M6}
set clock_layer M5
set pin_length  0.5

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
set place_density     0.55

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set slew_margin     10
set cap_margin      10
set max_wire_length 150
set setup_margin    20
set repair_effort   normal

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable       scan_en
set scan_chains       {16 17}
set scan_exclude      {u_reset_sync.*}
set scan_column_width 6.0
