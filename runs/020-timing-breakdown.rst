..
   ----------------------------------------------------------------------
   020-timing-breakdown.rst: setup by path group at 0.800 ns, before changes
   ----------------------------------------------------------------------

=============================================
Run 020: Timing Breakdown at 0.800 ns of 1.2
=============================================

Both levels were synthesized, scan-inserted, placed, given their clock
trees and routed by release 1.2's flow with only the period changed (the
content of commit ``6bc358a``: ``core_clk`` at 800 ps, the top's reset
bound at 800 ps). ``make all`` ran in a fresh build folder. The tile's
timing ECO check failed its 20 ps setup margin (17.05 ps at SS), so the
ECO's setup margin was set to 0 in a working copy of
``mk/eco_timing.mk`` (not committed) to let the top be built on this tile.
The ECO's hold repair is the same with either margin.

``make timing-breakdown TIMING_RUN=020`` then timed the tile at
``7_cts`` and the top at ``8_cts`` at SS, with propagated clocks, the
5% derates, the uncertainty and the port budgets counted from the built
tree, on the placement estimate of the wires. The tables are
``doc/tables/timing_breakdown_020_ffe_lane.rst`` and
``doc/tables/timing_breakdown_020_ffe_array.rst``. Each endpoint falls
into the group of its register, or of its port where a port starts or
ends the path.

1 Tile
======

.. code-block:: text

   path group                              endpoints  worst   under 20 ps
   clock gate enables                      23         +23.4   0
   port paths                              95         +103.4  0
   register bank                           136        +122.3  0
   edge 0 to 1: broadcast and multipliers  688        +2.8    25
   edge 1 to 2: carry-save pair            152        +6.0    11
   edge 2 to 3: y and decision             92         +14.8   3
   edge 3 to 4: error                      48         +10.1   2
   edge 4 to 5: gradient                   134        +3.0    15
   edge 5 to 6: accumulator loop           240        +13.2   5
   edge 6 to 7: copies                     384        +197.7  0

No endpoint fails, and 61 stage endpoints lie under the 20 ps margin.
Every stage's worst path has 700 to 720 ps of cells and under 4 ps of
wire, and the launch clock arrives 41 to 47 ps after the capture clock.
Most of that is the derate: the tile's insertion is about 230 ps at SS,
the late launch and the early capture differ by 10% of it, and the paths
share only the root buffer (8 to 15 ps of reconvergence credit). The rest
is the spread between the gated branches (the input register's branch at
270 ps, the product registers' at 223 ps).

The accumulator loop (+13.2 ps, 702 ps of cells from ``shift_in``) fits
the period by itself, as the plan requires. After routing, the ECO's
check on sign-off's extraction read +17.05 ps (``u_products.product[124]``),
about 14 ps better than the placement estimate.

2 Top
=====

.. code-block:: text

   path group                                worst   under 20 ps  cells  skew
   cfg_tx_ready into the output load enable  +8.2    10           221.5  +60.1
   cfg_ inputs into the receive buffer       +11.3   18           208.5  +60.3
   cfg_ outputs                              +83.2   0            164.1  +66.0
   clock gate enables                        +41.0   0            480.1  +168.0
   supervisor                                +78.5   0            652.0  +62.8
   statistics                                +98.6   0            542.4  +98.3
   decoder and bank                          +107.4  0            565.7  +36.3
   aligner to the pcs_ pins                  +125.6  0            170.9  +66.2
   adc_ band into the tiles                  +164.4  0            42.0   +248.7
   spine to tile 1 (worst tile)              +271.8  0            295.3  +214.4
   spine from tile 1 (worst tile)            +265.6  0            364.2  +56.9

The two ``cfg_`` input groups are the top's worst. ``cfg_tx_ready`` passes
its port buffer and five gates into ``u_decoder.index``, and
``cfg_rx_valid`` its buffer, a hold buffer and four gates into the receive
buffer's count. The input's launch counts from the reference register's
late clock and the capture from the decoder's early one, with no
reconvergence credit, so the 420 ps insertion at SS costs these paths
about 50 ps. Three hold buffers (117 ps at SS) sit on ``cfg_rx_data[13]``.

The tile's insertion that the top's tree balance adds to the tile pins is
a figure written at release 1.0 (188.7 ps at SS). The tile at 0.800 ns
measures 231.1 ps (release 1.2's tile measured 204.6), so the tiles'
registers run about 42 ps behind the top's. After routing, the top's hold
at shift FF stood at 4.1 ps on ``adc_data`` tile pins (23 misses under the
ECO's 14 ps, none of which the ECO may repair, since the band nets carry
no buffer), and setup at SS at +16.9 ps.

3 Size at placement start
=========================

.. code-block:: text

   figure                                  1.2 (0.941 ns)  run 020 (0.800 ns)
   synthesis cells                         13,267          14,528
   synthesis area um2                      1,891.9         2,021.7
   scan netlist area um2                   2,037.6         2,167.4
   with spares (placement start) um2       2,087.4         2,217.2
   core                                    231 x 1,152     238 x 1,187 rows x sites
   tile cells after the tree               14,446          16,039
   SLVT share after the tree (flow count)  17.8%           24.3%
   top cells after the tree                12,366          12,174

The first 0.800 ns synthesis stays within the plan's budget of about
2,230 um2 at placement start (cells and spares, taps aside). The floorplan
sizes the core for 54% of it (64.26 x 64.10 um) inside the held 64.8 um
die, and ``make check-tile-ffe_lane`` passed on this build.
