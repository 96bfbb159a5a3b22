..
   ----------------------------------------------------------------------
   031-eco-rehearsal.rst: metal-only ECO rehearsal in both grades
   ----------------------------------------------------------------------

==================================================
Run 031: Metal-Only ECO Rehearsal in Both Grades
==================================================

``make eco-rehearsal`` ran on the build of run 030, in the clean checkout
of the release commit ``841e64a``, with 5 jobs for the sign-off command
and 8 threads for the flow. It started once both base layouts stood and
ran beside run 030's other steps, so its 126 minutes are not those of a
run alone. The case, tests/cases/eco_sat_sticky, is that of run 028,
unchanged, since the layout is release 1.3's: a sticky saturation record
of the tile's cursor tap read in ``STATUS[10]`` and metal revision 0x01 at
the top. Each variant is now signed off in both grades, under the run
names ``ffe_lane-eco``, ``ffe_array-eco``, ``ffe_lane_4g25-eco`` and
``ffe_array_4g25-eco``, each in its own folder, and the 4.25 GBd top reads
the 4.25 GBd tile variant's run. Every judging step passed, and all three
bad change lists were caught.

.. code-block:: text

   PASS eco-views, 144 s
   PASS eco-signoff-ffe_lane, 1219 s
   PASS eco-signoff-ffe_array, 2499 s
   PASS eco-signoff-ffe_lane_4g25, 1160 s
   PASS eco-signoff-ffe_array_4g25, 2319 s
   PASS eco-flat-timing, 64 s
   PASS eco-chains-ffe_lane, 8 s
   PASS eco-shift-ffe_lane, 9 s
   PASS eco-chains-ffe_array, 13 s
   PASS eco-shift-ffe_array, 11 s
   PASS eco-bad-si, 18 s
   PASS eco-bad-unnamed-si, 7 s
   PASS eco-bad-base, 6 s
   PASS eco-bad-move, 80 s
   eco-rehearsal: 14 passed, 0 failed

1 Sign-off of the variants
==========================

The tile's list uses 6 spare cells and re-routes 14 nets, and the top's
moves the load of ``METAL_REV`` bit 0 to its tie-high, as in run 028.

.. code-block:: text

   SIGNOFF PASS ffe_lane-eco: 28 passed; not applicable: macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array-eco: 31 passed; not applicable: antenna, faults,
                record
   SIGNOFF PASS ffe_lane_4g25-eco: 28 passed; not applicable: macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25-eco: 31 passed; not applicable: antenna,
                faults, record

The variants ran with ``--record``. runs/signoff.csv now holds rows for
all four names, those of the 4.25 GBd variants for the first time.

2 Slack and power before and after
==================================

The table gives each level's sign-off figures of the release (run 030)
and of its variant in each grade, and the flat timing of the variant's
layouts.

.. table:: Release against ECO variant (runs 030 and 031)

   =================================  ==================  ==================
   Figure                             Release             ECO
   =================================  ==================  ==================
   tile setup at SS, 5.0 / 4.25 GBd   +39.5 / +180.5 ps   +39.5 / +180.5 ps
   tile hold at FF                    +12.0 ps            +12.0 ps
   array setup at SS, 5.0 / 4.25 GBd  +20.2 / +161.2 ps   +20.2 / +161.2 ps
   array hold at FF                   +14.0 ps            +14.0 ps
   tile power, 5.0 / 4.25 GBd         8.148 / 6.924 mW    8.148 / 6.924 mW
   array power, 5.0 / 4.25 GBd        71.185 / 60.496 mW  71.186 / 60.497 mW
   flat setup at SS, func, 0.800 ns   +30.6 ps            +30.6 ps
   flat setup at SS, func, 0.941 ns   +171.6 ps           +171.6 ps
   flat hold at shift FF, both        +11.8 ps            +12.0 ps
   =================================  ==================  ==================

3 Not run
=========

The bad change lists were judged once, in the 5.0 GBd configuration of
the tile, since they fail before any figure that depends on the period.
