..
   ----------------------------------------------------------------------
   002-tile-placement-guides.rst: lane tile placement guides against stock placement
   ----------------------------------------------------------------------

===================================
Run 002: Lane Tile Placement Guides
===================================

1 Question
==========

The floorplan puts the input register, history and sign window in a south
band, four phase rows of tap products with their adder trees in the
middle, and the slicers, gradient, accumulators and register bank in a
north band under the spine pins. The placer keeps a region's cells inside
it and closes the region to all others, so the guides were written as
start places, and global placement went on from them.

2 Runs
======

Three variants were laid out through detailed placement from one netlist
(TAPS 12, 13,358 cells, tile 64.8 um), each with placer seeds 1, 2 and 3.
The stock variant has no guides, the band variant guides the south and
north bands only, and the grid variant adds one box for each phase and
tap in the middle band. Slack is the setup WNS at SS after detailed
placement, on placement estimates and on a global route of the placed
tile. Usage is the global route's share of all tracks on M2 to M6.

.. table:: Guides against stock placement

   =========  ====  ==========  ============  ========  ==============
   Variant    Seed  WNS placed  WNS routed    Usage     Tightest area
   =========  ====  ==========  ============  ========  ==============
   stock      1     29.8 ps     30.6 ps       14.97 %   73 %
   stock      2     28.3 ps     30.1 ps       14.60 %   69 %
   stock      3     24.8 ps     26.1 ps       14.93 %   68 %
   bands      1     46.2 ps     43.2 ps       15.15 %   70 %
   bands      2     28.7 ps     28.6 ps       14.59 %   70 %
   bands      3     23.6 ps     20.0 ps       14.90 %   75 %
   grid       1     27.0 ps     25.5 ps       16.59 %   75 %
   grid       2     29.6 ps     29.4 ps       16.36 %   77 %
   grid       3     22.4 ps     24.0 ps       16.12 %   74 %
   =========  ====  ==========  ============  ========  ==============

No variant overflows. The tightest area is the global router's highest
demand in one spot, as a share of what detailed routing fills with ease.

3 Result
========

The grid variant held its bands: the median sample-line cell sat at 0.18
of the core height and the median gradient cell at 0.87, where stock
placement put them at 0.33 and 0.67. It cost about a tenth more wire
(usage 16.4 % against 14.8 %) and gained no slack, and its tightest area
was the highest of the three. The band variant guides too few cells: the
placer spread the middle from a heap and lost the bands (medians 0.33 and
0.67, as stock), so its figures differ from stock only by the seed.
Stock placement was kept, and the guides stay in the flow behind the
setting ``use_guides``.

4 Not checked
=============

Routed timing and detailed routing were not run. Guides were judged at a
tile of 64.8 um, where no layer is above a fifth of its tracks, and need a
new trial if the tile grows.
