..
   ----------------------------------------------------------------------
   028-eco-rehearsal.rst: metal-only ECO rehearsal on release 1.3
   ----------------------------------------------------------------------

======================================
Run 028: Metal-Only ECO Rehearsal
======================================

``make eco-rehearsal`` ran once on the build of run 027, in the clean
checkout of the release commit ``ccb6fe4``, with 10 jobs for the sign-off
command and 8 threads for the flow. It took 46 minutes, with nothing else
running. The case, tests/cases/eco_sat_sticky, is that of run 025 (its
change lists renewed for the 1.3 release tile in commit ``a9a1223``),
unchanged, since the tile of run 027 is run 024's: a sticky saturation
record of the tile's cursor tap read in ``STATUS[10]``, a test of the ECO
flow and not part of the release, and metal revision 0x01 at the top, so
``METAL_REV`` reads 0x0301. Every judging step passed, and all three bad
change lists were caught.

.. code-block:: text

   PASS eco-views, 120 s
   PASS eco-signoff-ffe_lane, 947 s
   PASS eco-signoff-ffe_array, 1484 s
   PASS eco-flat-timing, 85 s
   PASS eco-chains-ffe_lane, 7 s
   PASS eco-shift-ffe_lane, 9 s
   PASS eco-chains-ffe_array, 14 s
   PASS eco-shift-ffe_array, 10 s
   PASS eco-bad-si, 16 s
   PASS eco-bad-unnamed-si, 5 s
   PASS eco-bad-base, 4 s
   PASS eco-bad-move, 84 s
   eco-rehearsal: 12 passed, 0 failed

1 Changes
=========

The tile's list uses 6 spare cells of cluster ``spare_band_19`` and
re-routes 14 nets (19 changes), as in run 025. The top's list moves the
load of ``METAL_REV`` bit 0 from its tie-low to its tie-high and re-routes
2 nets. No cell was added, moved or resized.

.. code-block:: text

   SIGNOFF PASS ffe_lane-eco: 28 passed; not applicable: macros, antenna,
                rebuilt, levels, faults, record
     PASS  frozen   7 of 7 items passed
     PASS  equiv    5 of 5 items passed
   SIGNOFF PASS ffe_array-eco: 31 passed; not applicable: antenna, faults,
                record
     PASS  frozen   7 of 7 items passed
     PASS  equiv    6 of 6 items passed
     PASS  levels   1 of 1 items passed

The variants ran with ``--record``, and runs/signoff.csv holds their
figures under ``ffe_lane-eco`` and ``ffe_array-eco``, in place of run
025's. Both variants meet the release's energy goals (8.148 and
71.186 mW).

2 Slack before and after
========================

.. table:: Slack in ps before and after the ECO

   ======================================  ==========  ==========
   Figure                                  Release     ECO
   ======================================  ==========  ==========
   tile, setup func SS                     +39.5       +39.5
   tile, hold FF                           +12.0       +12.0
   array, setup func SS                    +20.2       +20.2
   array, hold FF                          +14.0       +14.0
   flat, setup func SS                     +30.6       +30.6
   flat, hold func FF                      +12.0       +12.0
   flat, hold shift FF                     +11.8       +12.0
   ======================================  ==========  ==========

The tile's and top's own sign-off figures are the variants' sign-off runs
against the release's (run 027). The flat figures are ``make flat-timing``
on each build. The ECO stage read setup at SS +36.3 ps and hold +27.2 ps
on the tile's changed register inputs, equal before and after.

3 Bad change lists
==================

* ``bad_si.ffe_lane.eco`` puts a spare inverter ahead of the SI of
  ``g_tap[10].u_accum.acc[8]``: the chain walk reports the tile's chains
  different from the base layout's, and the shift simulation gets 256 of
  256 bits wrong on chain 0.
* The same list without naming the pin is refused by the stage (the held
  SI pin is driven differently after the change).
* ``bad_move.ffe_lane.eco`` moves ``spare_band_19_nand0``: the stage refuses
  it as a base-layer change, and with base changes allowed sign-off's
  ``frozen`` check fails (5 of 7 items).
