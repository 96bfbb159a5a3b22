..
   ----------------------------------------------------------------------
   029-grade-signoff.rst: first sign-off of the 4.25 GBd grade
   ----------------------------------------------------------------------

=================================================
Run 029: First Sign-off of the 4.25 GBd Grade
=================================================

Release 1.3 signed off the 5.0 GBd grade only. The 4.25 GBd grade's power
was scaled from the faster grade's split and its timing came from the
project's flat timing at 0.941 ns. This run signs off the new grade
configurations, ``ffe_lane_4g25`` and ``ffe_array_4g25``, on a build of
the working tree of commit ``dcb4c4c`` at 8 threads, whose final DEF,
netlist and GDS at both levels ``make same-layout`` found equal to those
of release 1.3 (commit ``ccb6fe4``).

1 Configuration
===============

Each grade configuration includes its locked limits file, the level's
project file shared with the 5.0 GBd configuration, and the variant's
files. Three things follow the grade: the design description (core clock
at 0.941 ns, from ``make grade-designs``), the tile run that the top reads
(``ffe_array_4g25`` reads ``ffe_lane_4g25``), and the core period that
each mode passes to the SDC as ``CORE_PERIOD_PS``.

2 Result
========

The first tile run failed its ``record`` check alone, since
runs/signoff.csv held no row for the new name:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ffe_lane_4g25: run once with --record, and commit it

Both levels were then run with ``--record`` and ``-j 6``, in 15 and 32
minutes, and gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ffe_lane_4g25: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ffe_array_4g25: 30 passed; not applicable: frozen, antenna, faults, record

The figures below compare the grade with what release 1.3 expected of it.
The expected power and drops scale release 1.3's by 0.800 / 0.941, the
expected setup adds 141 ps to run 027's, and the flat figures are those
that release 1.3 timed by editing copies of the SDC. Here the flat timing
(``make flat-timing-941``) and drop (``make flat-ir-941``) set the period
through ``CORE_PERIOD_PS``.

.. table:: The 4.25 GBd grade, expected and measured (run 029)

   ==============================  ================  ====================
   Figure                          Expected          Measured
   ==============================  ================  ====================
   workload power at TT, tile      6.932 mW          6.924 mW
   workload power at TT, array     60.560 mW         60.496 mW
   top cells, from the breakdown   5.10 mW           5.101 mW
   setup at SS, tile / array       +180.5 / +161.2   +180.5 / +161.2 ps
   hold at FF, tile / array        +12.0 / +14.0     +12.0 / +14.0 ps
   static drop, tile / top         0.290 / 0.994%    0.290% / 0.993%
   flat drop at 1.25 x power       1.689% (VDD)      1.689% (VDD), 1.662%
                                                     (VSS)
   flat setup at SS, func / shift  +171.6 / +928.0   +171.6 / +928.0 ps
   flat hold at FF, func / shift   +12.0 / +11.8     +12.0 / +11.8 ps
   ==============================  ================  ====================

The power of the grade is its own bench run's at 0.941 ns, 0.1% under the
scaled figure, so the energy a cycle does not depend on the period to
within that. Every goal of the grade is met: 7.37 mW for the tile, 65.20
mW for the array and 6.21 mW for the top cells.

3 Not run here
==============

The 5.0 GBd configurations, the hand-off SDC checks of both grades and the
tables run in the release run, from a clean checkout.
