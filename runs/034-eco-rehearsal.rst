..
   ----------------------------------------------------------------------
   034-eco-rehearsal.rst: metal-only ECO rehearsal on release 1.5
   ----------------------------------------------------------------------

==================================================
Run 034: Metal-Only ECO Rehearsal on Release 1.5
==================================================

``make eco-rehearsal`` ran on the build of run 033, in the clean checkout
of the release commit ``9b66c0b``, with 5 jobs for the sign-off command
and 8 threads for the flow. It started once the tile's layout stood, built
the top's base layout first, and ran beside run 033's other steps, so its
time is not that of a run alone. The case, tests/cases/eco_sat_sticky, is
the sticky saturation record of run 031 written again for the new base
layers: the nets of the change were traced by function on the release 1.5
tile, the reset term is now ``_1791_``, since ``_1374_`` carries the reset
active high there, and the record flop's QN drives ``load_in``'s scan
input with no hold buffer between, which the bad SI list moves. The top
moves ``METAL_REV`` from 0x0400 to 0x0401.

.. code-block:: text

   PASS eco-views, 164 s
   PASS eco-signoff-ffe_lane, 1630 s
   PASS eco-signoff-ffe_array, 3158 s
   PASS eco-signoff-ffe_lane_4g25, 1289 s
   PASS eco-signoff-ffe_array_4g25, 2564 s
   PASS eco-flat-timing, 101 s
   PASS eco-chains-ffe_lane, 10 s
   PASS eco-shift-ffe_lane, 12 s
   PASS eco-chains-ffe_array, 15 s
   PASS eco-shift-ffe_array, 15 s
   PASS eco-bad-si, 21 s
   PASS eco-bad-unnamed-si, 9 s
   PASS eco-bad-base, 7 s
   PASS eco-bad-move, 98 s
   eco-rehearsal: 14 passed, 0 failed

1 Sign-off of the variants
==========================

The tile's list uses 6 spare cells and re-routes 14 nets, and the top's
moves the load of ``METAL_REV`` bit 0 to its tie-high.

.. code-block:: text

   SIGNOFF PASS ffe_lane-eco: 28 passed; not applicable: macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array-eco: 31 passed; not applicable: antenna, faults,
                record
   SIGNOFF PASS ffe_lane_4g25-eco: 28 passed; not applicable: macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25-eco: 31 passed; not applicable: antenna,
                faults, record

The variants ran with ``--record``, so runs/signoff.csv holds the
variants' rows of release 1.5.

2 Release against variant
=========================

.. table:: Release against ECO variant (runs 033 and 034)

   =================================  ==================  ==================
   Figure                             Release             ECO
   =================================  ==================  ==================
   tile setup at SS, 5.0 / 4.25 GBd   +36.7 / +177.7 ps   +37.5 / +178.5 ps
   tile hold at FF                    +14.0 ps            +14.0 ps
   array setup at SS, 5.0 / 4.25 GBd  +21.5 / +162.5 ps   +21.5 / +162.5 ps
   array hold at FF                   +14.2 ps            +14.2 ps
   tile power, 5.0 / 4.25 GBd         8.009 / 6.806 mW    8.009 / 6.806 mW
   array power, 5.0 / 4.25 GBd        70.088 / 59.562 mW  70.089 / 59.563 mW
   flat setup at SS, func, 0.800 ns   +32.5 ps            +32.4 ps
   flat hold at FF, func / shift      +14.0 / +14.0 ps    +14.0 / +13.3 ps
   =================================  ==================  ==================

3 Not run
=========

The rehearsal judges one change list. The top cells' power and the tile
budgets of the variant were not measured.
