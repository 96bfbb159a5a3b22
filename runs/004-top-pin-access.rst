..
   ----------------------------------------------------------------------
   004-top-pin-access.rst: tile pins off the top's tracks
   ----------------------------------------------------------------------

==========================================
Run 004: Tile Pin Access at the Top Router
==========================================

The first detailed route of the top stopped before its first iteration.
Every signal pin of the tile is on M5, on the tile's own M5 tracks, and the
tiles stood on a pitch of 76.788 um (the site grid), which is no multiple of
the 0.048 um M5 pitch. Each tile therefore lay at a different offset from
the top's tracks.

::

   [ERROR DRT-0073] No access point for u_lane0/dec_data[0] (ffe_lane).
   592 pins have none ... 592 pins of blocks lie on no track of their layer

The tile pitch and the edge margin are now snapped to the M5 pitch
(``tile_grid`` in the floorplan settings). The channel grows to exactly
12.0 um and the die to 305.28 x 183.6 um. The tile needs no site
alignment, because the spine's rows stop short of both tile rows.

The next route left 201 markers. 200 were shorts between the sample ports
and the tile's obstruction: each port reached 0.5 um into the die, past its
0.084 um tile pin, while the abstract closes every layer over the tile. The
sample ports are now drawn as exactly the tile pin's shape. The last marker
was the clock port, which sat on the keep-out centre and so off the M5
tracks once the keep-out moved with the margin. It is placed on the
nearest track to the west.

With the tile's Liberty read from the tree on, repair buffered the sample
port nets into the spine, which no wire can reach from a port that lies
under the tile (GRT-0116). Those nets are dont_touch from the tree on.

.. table:: Detailed route of the top

   ==============================  ======  ======  =====
   Layout                          Stop    Shorts  Other
   ==============================  ======  ======  =====
   tiles on the site grid          0073    --      --
   tiles on the M5 grid            --      200     1
   ports on the tile pin shapes    --      0       0
   ==============================  ======  ======  =====

Global routing ends with no overflow. Its tightest spot is the south-west
corner of the keep-out beside lane 1's spine pins, at 92 to 95% of what
detailed routing can fill.
