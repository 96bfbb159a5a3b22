..
   ----------------------------------------------------------------------
   006-top-mesh-drop.rst: static drop of the top against its share
   ----------------------------------------------------------------------

==========================================
Run 006: Static Drop of the Top M8/M9 Mesh
==========================================

The drop was measured with the flow's grid analysis on the final top at
TT, fed at the bump map's points (five on the own-net M9 strap under each
array bump), with M8 and M9 at the extraction rules' resistance. The power
is provisional: each tile draws the 9.38 mW of a run of its routed database
on random inputs, spread over its M7 pins, and the top draws 12.3 mW from
its own run on random inputs, 87.2 mW in all.

The first mesh, one 1.6 um M8 strap per net each 10.8 um period and one
1.6 um M9 pair under each 50 um bump column, dropped 3.79% on VDD, twice the
top's 1.9% share. The worst points were the tiles' M7 pins farthest from
a bump of their net (u_lane4). With M8 and M9 made ideal in the analysis the
drop fell to 0.44%, so nearly all of it lay in the mesh. With the bump map
fixed, the mesh was made denser:

- M9 pairs on a quarter of the bump pitch (12.5 um, the least pitch that
  the grid generator takes on M9) in place of one pair a column, and 2.0 um
  wide.
- M8 every quarter period: VDD on whole and half periods, VSS between. The
  pattern is its own mirror image about the north row's tile origins, so
  every tile still meets M8 with the same vias (132 M7 to M8 vias a tile,
  against 66). A second stripe on the same layer, or a second core grid,
  was tried for M8 pairs and was dropped by the grid generator without a
  message, so one stripe at half the period is used.

.. table:: Worst static drop of the top at 87.2 mW

   ===================================  =======  =======  ===============
   Mesh                                 VDD      VSS      At 1.25 times
   ===================================  =======  =======  ===============
   M8 10.8 um, M9 one pair a column     3.79%    3.64%    4.73%
   M9 pairs every 12.5 um               2.80%    2.59%    3.50%
   and M8 2.0 um wide                   2.30%    2.03%    2.88%
   M8 every quarter period, M9 2.0 um   1.64%    1.60%    2.05%
   ===================================  =======  =======  ===============

The last mesh meets the top's 1.9% at the measured power. Note that the
M8 pattern departs from the floorplan's wording (VDD on whole and VSS on
half periods): VDD now lies on whole and half periods and VSS on the
quarters, which keeps the mirrored north row identical to the south row.
The figure rests on the provisional power and awaits the workload's power
from sign-off. The tile's own drop from its M7 pins is not included.
