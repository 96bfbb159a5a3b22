..
   ----------------------------------------------------------------------
   001-tap-count.rst: trial synthesis at each tap count
   ----------------------------------------------------------------------

==========================================
Run 001: Tile Cell Count Against Tap Count
==========================================

The lane tile was synthesized at the slow corner (SS, RVT and LVT, 941 ps)
for every tap count that the specification allows, to set ``TAPS`` once to
the value whose tile comes nearest the planned 26,000 cells.

.. table:: Tile cells at each tap count

   ======  =======  =========  ================  ==================
   TAPS    Cells    Flops      Cells, registers  Ideal-clock slack
                               kept              before repair
   ======  =======  =========  ================  ==================
   6       7,055    1,026      7,299             -77 ps
   7       7,986    1,138      --                -98 ps
   8       9,006    1,250      9,354             -70 ps
   9       10,015   1,370      --                -100 ps
   10      10,733   1,486      11,929            -92 ps
   11      12,132   1,598      --                -62 ps
   12      13,443   1,710      13,717            -105 ps
   ======  =======  =========  ================  ==================

Every count lies well below the plan's 26,000 cells, because the 6 x 8
multipliers map to about 150 cells each and the tile holds no wide memory.
``TAPS`` is set to 12, the nearest. The adaptation latency is then
``7 + floor(14 / 4) = 10`` edges, at the specification's limit, so no
further pipeline stage can be added in the lane's loop. No logic was added
to approach the planned size.

Synthesis merges the four per-row coefficient copies as equal registers
unless registers are kept. Keeping them costs about 3% of the cells and is
needed for the floorplan, which places one copy beside each phase row.

The slack column is the synthesis tool's figure with ideal clocks and no
repair. Timing is judged at placement.
