..
   ----------------------------------------------------------------------
   012-signoff-pass.rst: both levels signed off from a clean checkout
   ----------------------------------------------------------------------

======================================
Run 012: Both Levels Signed Off
======================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit ``d26ec41`` with 12 cores for the sign-off command. It rebuilt both
levels from the RTL, signed off the tile and then the array, and ran the
project's own checks. Every step passed, and runs/signoff.csv holds the
recorded figures of both levels.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 26 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults, record            (361 s)
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna,
                faults, record                                     (764 s)
   flat_timing: func SS setup 17.8 ps, hold 19.4 ps, PASS
   flat_timing: func FF hold 7.8 ps, PASS
   flat_timing: shift SS setup 938.3 ps, hold 10.6 ps, PASS
   flat_timing: shift FF hold 4.0 ps, PASS
   signoff: 11 passed, 0 failed

The array's figures from sign-off are these.

.. table:: Array figures at sign-off

   ===============================  ===============  =====================
   Figure                           Value            Limit or goal
   ===============================  ===============  =====================
   cells, all levels                111,865          about 218,000 planned
   cells of the top at synthesis    9,901            20,000
   die                              305.28 x 194.4   --
                                    um, 59,346 um2
   setup slack, func, SS            +98.3 ps         0 or more
   hold slack, worst (shift, FF)    +5.0 ps          0 or more
   clock skew, top registers        26.1 ps          --
   port registers from the mean     10.2 ps          30 ps
   clock slew, TT                   35.1 ps          60 ps
   power, workload                  70.4 mW          --
   static drop, top, at workload    1.22%            1.9%
   router violations                0                0
   DRC, judged rules                0                0
   coverage, lines / branches       100% / 100%      90%
   mutants, all / control           29/30, 20/20     85%, 70%
   decisions per cycle              32               32 or more
   ===============================  ===============  =====================

The flat drop solves the top and all eight tile grids as one (657,426
cells) at 1.25 times the sign-off workload's power (87.95 mW), fed at the
bump map's 40 points a rail. The worst point is 2.007% on VSS in
``u_lane7`` and 1.972% on VDD in ``u_lane4``, against the specification's
3%. The levels' own figures at the workload's power (tile 0.333%, top
1.22%) add to 1.56%, within the 2.4% that the two shares allow.

At SS the tile clock pins see the clock at 169 to 176 ps and their
registers lie within 4.5 ps of the top registers' mean (362 ps). DRC runs
on the windows that sign-off samples, 36 of 49 on the tile and 124 of 620
on the array, and not on the rest.

The same ``make signoff`` ran again from a clean checkout of commit
``2ef6cfe``, without ``--record``, so that the ``record`` check compared
the figures with runs/signoff.csv. Both levels passed again, with that
check included.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults                     (434 s)
   SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna,
                faults                                             (775 s)
   signoff: 11 passed, 0 failed
