..
   ----------------------------------------------------------------------
   007-top-gds-merge.rst: mirrored tiles in the merged GDS
   ----------------------------------------------------------------------

====================================
Run 007: Mirrored Tiles in the Merge
====================================

The merged GDS of the top failed the sign-off's layout comparison, which
stopped before tracing any wire:

::

   fail gds/cells: 8 cells differ between the GDS and the database:
   u_lane4 (ffe_lane) is not at its place in the GDS, ...
   only the GDS has a ffe_lane at 5.040 118.800 um and 3 more

The north tiles lay one tile height too low (y 54.0 to 118.8 in place of
118.8 to 183.6). The DEF reader takes LEF paths relative to the DEF's
folder, so it never read the tile's abstract, which was named by a path
relative to the project. It made an empty stand-in for ``ffe_lane`` with
no size and mirrored each north tile about its origin. The kit's LEFs were
named by full paths and were read, so the standard cells in flipped rows
stood right.

The merge now passes every LEF by its full path, and it checks that each
tile of the GDS stands where its DEF component puts it. That check failed
on the first attempt at a fix, which moved the tiles by the stand-in's
height, before the cause was found.

.. table:: Layout comparison of the merged GDS

   ===========================  ============  ============
   Item                         Before        After
   ===========================  ============  ============
   gds/wires                    pass          pass
   gds/cells                    8 differ      pass
   connections traced           not run       pass
   ===========================  ============  ============

With the fix the comparison passes all seven items. It traces the GDS's
metal to the tile pins and does not look inside the tile.
