..
   ----------------------------------------------------------------------
   030-release.rst: release 1.4 sign-off of both grades
   ----------------------------------------------------------------------

======================================
Run 030: Release 1.4 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit ``841e64a`` with 10 jobs for the sign-off command and 8 threads for
the flow, in 108 minutes. It rebuilt both levels from the RTL, signed off
the tile and then the array in the 5.0 GBd configurations and then in the
4.25 GBd configurations, built release 1.3's commit ``ccb6fe4`` beside them
at the same thread count to compare the layouts, and ran every check of the
project's own. With ``--record`` the command writes its figures to
runs/signoff.csv instead of comparing them, so its ``record`` check is not
applicable in this run. The tables and pictures that the run wrote into
doc/ were committed from that checkout. The metal-only rehearsal (run 031)
ran in the same checkout once the base layouts stood.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna, faults,
                record
   SIGNOFF PASS ffe_lane_4g25: 27 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25: 30 passed; not applicable: frozen, antenna,
                faults, record
   figures ffe_lane: power_mw=8.1477 setup_slack_ns=0.039515 hold_slack_ns=0.011988
   figures ffe_array: power_mw=71.185 setup_slack_ns=0.020189 hold_slack_ns=0.014027
   figures ffe_lane_4g25: power_mw=6.9244 setup_slack_ns=0.18052 hold_slack_ns=0.011988
   figures ffe_array_4g25: power_mw=60.496 setup_slack_ns=0.16119 hold_slack_ns=0.014027
   power_breakdown: top cells 6.003 mW (goal 6.37 mW met) and, at 0.941 ns,
                    5.101 mW (goal 6.21 mW met), each equal to sign-off's
   timing_breakdown: worst after the tree +26.5 ps (tile), +22.5 ps (top)
   tile_budgets: 744 tile pins, least margin +8.2 ps
   check-handoff-sdc: 24 passed, 0 failed
   flat_timing: func SS setup 30.6 ps, hold 26.9 ps, PASS
   flat_timing: shift FF hold 11.8 ps, PASS
   flat_timing at 0.941 ns: func SS setup 171.6 ps, hold 26.9 ps, PASS
   flat_timing at 0.941 ns: shift SS setup 928.0 ps, hold 18.7 ps, PASS
   flat_ir: VDD 1.987%, VSS 1.956% at 1.25 times the power (88.982 mW), PASS
   flat_ir at 0.941 ns: VDD 1.689%, VSS 1.662% at 1.25 times the power
                        (75.620 mW), PASS
   scan_capture_tb: seed 1, 19352 flops, 6133 changed (31.7%), 0 differ, 0 unknown
   scan_capture_tb: seed 2, 19352 flops, 8376 changed (43.3%), 0 differ, 0 unknown
   scan_capture_tb: seed 3, 19352 flops, 7446 changed (38.5%), 0 differ, 0 unknown
   scan_capture_tb: FAIL seed 4, chain 17, bit 650 (the tied flop): scan_clk run 0, clk run 1
   scan_enable: FAIL: ffe_array: SE of scan flop
                \u_supervisor.gen_lane[3].window_full$_SDFF_PP0_ comes from port test_mode
   hold_cause: 703 buffers, 761 endpoints in 10 groups, worst hold 14.20 ps
   move_cost: 3.39, 3.97 and 4.17 ps per um (15.7, 30.3, 45.5 um moved)
   signoff: 43 passed, 0 failed

1 Same layout
=============

Release 1.4 changes no input of the layout but the form of the
constraints, whose values at 0.800 ns are those of release 1.3. The
comparison below shows that the layout is release 1.3's, so ``METAL_REV``
stays 0x0300.

.. code-block:: text

   same-layout: reference ccb6fe4 Name run 027 in the tables that the next release run writes
   same-layout: make all of the reference took 438 s at 8 threads
   ffe_lane  final.stamp    equal: same tool versions, 8 threads
   ffe_lane  final.def      equal: byte-equal, 395062 lines
   ffe_lane  final.v        equal: byte-equal, 143923 lines
   ffe_lane  final.gds      equal: no difference in 204 cells, 36 layers, 166183 shapes
   ffe_array 10_final.stamp equal: same tool versions, 8 threads
   ffe_array final.def      equal: byte-equal, 399869 lines
   ffe_array final.v        equal: byte-equal, 69424 lines
   ffe_array final.gds      equal: no difference in 279 cells, 52 layers, 325393 shapes
   same-layout: 8 equal, 0 differ
   same-layout-bad: 14 of 14 changed inputs differ

2 Grades
========

The table compares the two grades on the same layout, each from its own
sign-off configurations. Hold does not depend on the period, and setup
grows by 141 ps in every group timed against ``core_clk``.

.. table:: Sign-off slacks in ps by level, mode and corner (run 030)

   ===================  ====================  =====================
   Level, mode, corner  5.0 GBd setup / hold  4.25 GBd setup / hold
   ===================  ====================  =====================
   tile, func, SS       +39.5 / +26.9         +180.5 / +26.9
   tile, func, TT       +124.9 / +20.6        +265.9 / +20.6
   tile, func, FF       +155.1 / +12.0        +296.1 / +12.0
   tile, shift, SS      +9,239.5 / +26.9      +9,239.5 / +26.9
   tile, shift, TT      +9,324.9 / +20.6      +9,324.9 / +20.6
   tile, shift, FF      +9,355.1 / +12.0      +9,355.1 / +12.0
   array, func, SS      +20.2 / +27.9         +161.2 / +27.9
   array, func, TT      +113.0 / +19.9        +254.0 / +19.9
   array, func, FF      +158.4 / +14.0        +299.4 / +14.0
   array, shift, SS     +787.1 / +27.9        +928.1 / +27.9
   array, shift, TT     +791.7 / +19.9        +932.7 / +19.9
   array, shift, FF     +791.7 / +14.0        +932.7 / +14.0
   ===================  ====================  =====================

The array's setup in shift mode is its bound on ``rst_n``, one core
period. The flat design and the other figures of each grade are given
below, with the power of each grade at TT from its own sign-off.

.. table:: The two grades on one layout (run 030)

   ==========================================  ======================  ======================
   Figure                                      5.0 GBd (0.800 ns)      4.25 GBd (0.941 ns)
   ==========================================  ======================  ======================
   flat setup at SS, func / shift              +30.6 / +787.0 ps       +171.6 / +928.0 ps
   flat hold at SS, func / shift               +26.9 / +18.7 ps        +26.9 / +18.7 ps
   flat hold at FF, func / shift               +12.0 / +11.8 ps        +12.0 / +11.8 ps
   workload power at TT, tile / array          8.148 / 71.185 mW       6.924 / 60.496 mW
   top cells at TT, from the breakdown         6.003 mW                5.101 mW
   energy goals, tile / array / top cells      8.54 / 74.70 / 6.37 mW  7.37 / 65.20 / 6.21 mW
   static drop at the workload, tile / top     0.341% / 1.169%         0.290% / 0.993%
   flat drop at 1.25 x power, VDD / VSS        1.987% / 1.956%         1.689% / 1.662%
   hand-off SDC cases within 3 ps              12 of 12                12 of 12
   ==========================================  ======================  ======================

The power of each grade at SS, TT and FF, from the activity and
extraction of that grade's sign-off, is the table below, which the run
wrote into the integration notes. The energy a cycle of the two grades
agrees within 0.1%, so the grade's power follows the period.

.. include:: ../doc/tables/power.rst

3 Not run or not met
====================

Every step of ``make signoff`` passed. The tile budgets are checked at
0.800 ns only, since they are fixed times and the top's paths gain 141 ps
at 0.941 ns. The capture simulation runs without cell delays, so it does
not check capture timing, and it compares the unloaded chains alone, not
the block's outputs.
