..
   ----------------------------------------------------------------------
   033-release.rst: release 1.5 sign-off of both grades
   ----------------------------------------------------------------------

======================================
Run 033: Release 1.5 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit ``9b66c0b`` with 10 jobs for the sign-off command and 8 threads for
the flow, in 133 minutes. It rebuilt both levels from the RTL, signed off
the tile and then the array in the 5.0 GBd configurations and then in the
4.25 GBd configurations, built release 1.4's commit ``841e64a`` beside them
at the same thread count to compare what the new base layers keep, and ran
every check of the project's own. With ``--record`` the command writes its
figures to runs/signoff.csv instead of comparing them, so its ``record``
check is not applicable in this run. The tables and pictures that the run
wrote into doc/ were committed from that checkout. The final DEF of both
levels was byte-equal to that of the last build of run 032. The metal-only
rehearsal (run 034) ran in the same checkout once the base layouts stood.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna, faults,
                record
   SIGNOFF PASS ffe_lane_4g25: 27 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25: 30 passed; not applicable: frozen, antenna,
                faults, record
   figures ffe_lane: power_mw=8.0085 setup_slack_ns=0.0367 hold_slack_ns=0.014013
   figures ffe_array: power_mw=70.088 setup_slack_ns=0.021531 hold_slack_ns=0.014223
   figures ffe_lane_4g25: power_mw=6.8059 setup_slack_ns=0.1777 hold_slack_ns=0.014013
   figures ffe_array_4g25: power_mw=59.562 setup_slack_ns=0.16253 hold_slack_ns=0.014223
   kept-layout: both levels keep the outline, pins, grid and spares of 841e64a
   FAIL the top cells draw 6.020 mW, over the goal of 6.00 mW
   tile_budgets: FAIL rst_n: u_lane2/rst_n at func FF arrives 36.9 ps, 1.1 ps ahead of its minimum budget of 38 ps (2 pins in all)
   flat_timing at 0.941 ns: func SS setup 173.5 ps, hold 30.2 ps, PASS
   flat_timing at 0.941 ns: shift FF hold 14.0 ps, PASS
   flat_timing: func SS setup 32.5 ps, hold 30.2 ps, PASS
   flat_timing: shift FF hold 14.0 ps, PASS
   flat_ir: VDD 2.006%, VSS 1.946% at 1.25 times the power (87.610 mW), PASS
   flat_ir at 0.941 ns: VDD 1.705%, VSS 1.654% at 1.25 times the power
                        (74.453 mW), PASS
   check-handoff-sdc: 24 passed, 0 failed
   scan_capture_tb: seed 1, 19352 flops, 7748 changed (40.0%), 0 differ, 0 unknown
   scan_capture_tb: seed 2, 19352 flops, 6398 changed (33.1%), 0 differ, 0 unknown
   scan_capture_tb: seed 3, 19352 flops, 6433 changed (33.2%), 0 differ, 0 unknown
   hold_targets: ffe_lane 224 hold buffers, within the target of 250
   hold_targets: ffe_lane 79 hold buffers on scan links, within the target of 144
   hold_targets: ffe_array 44 hold buffers on scan links, within the target of 180
   check_array: SLVT 0.063 of 14088 cells
   failed: power-breakdown tile-budgets
   signoff: 45 passed, 2 failed

1 What the release keeps
========================

``make kept-layout`` built commit ``841e64a`` in a clone at 8 threads and
compared each level's final DEF with this build's. Every category was
equal, and ``make kept-layout-bad`` caught all ten of its changed copies.

.. code-block:: text

   kept-layout: make all of the reference took 620 s at 8 threads
   kept-layout ffe_lane  outline    equal     238  differ      0
   kept-layout ffe_lane  pins       equal     101  differ      0
   kept-layout ffe_lane  grid wires equal    3364  differ      0
   kept-layout ffe_lane  grid vias  equal    9164  differ      0
   kept-layout ffe_lane  spares     equal     392  differ      0
   kept-layout ffe_array outline    equal     401  differ      0
   kept-layout ffe_array pins       equal     323  differ      0
   kept-layout ffe_array grid wires equal   13528  differ      0
   kept-layout ffe_array grid vias  equal   41810  differ      0
   kept-layout ffe_array spares     equal     168  differ      0
   kept-layout-bad: 10 of 10 changed inputs fail

2 Before and after
==================

The table compares release 1.5 with release 1.4 (run 030), both signed off
from a clean checkout at 8 threads. Hold buffers, links and scan wire come
from ``make hold-cause`` and ``make hold-cause-ffe_array`` at FF, on
release 1.4's layout and on this one.

.. table:: Release 1.4 against release 1.5

   ==============================================  =====================  =====================
   Figure                                          Release 1.4 (run 030)  Release 1.5 (run 033)
   ==============================================  =====================  =====================
   hold buffers, tile / top                        703 / 848              224 / 219
   on scan links between flops, tile / top         579 / 721              79 / 44
   on input ports, tile / top                      113 / 78               118 / 100
   links between two gates, tile / top             729 / 713              21 / 40
   scan link wire routed, tile / top (um)          19,066 / 21,042        19,671 / 19,616
   placed cells, tile / top                        15,894 / 15,505        15,393 / 14,146
   cell area, tile / top (um2)                     2,265 / 2,232          2,220 / 2,188
   power at TT, 0.800 ns, tile / top cells /       8.148 / 6.003 /        8.009 / 6.020 /
   array (mW)                                      71.185                 70.088
   power at TT, 0.941 ns, tile / top cells /       6.924 / 5.101 /        6.806 / 5.115 /
   array (mW)                                      60.496                 59.562
   static drop at the workload, tile / top         0.341% / 1.169%        0.370% / 1.150%
   ==============================================  =====================  =====================

.. table:: Sign-off slacks in ps by level, mode and corner, 5.0 GBd grade

   ===================  =====================  =====================
   Level, mode, corner  Release 1.4 setup /    Release 1.5 setup /
                        hold                   hold
   ===================  =====================  =====================
   tile, func, SS       +39.5 / +26.9          +36.7 / +17.2
   tile, func, TT       +124.9 / +20.6         +122.0 / +17.4
   tile, func, FF       +155.1 / +12.0         +149.7 / +14.0
   tile, shift, SS      +9,239.5 / +26.9       +9,236.7 / +17.2
   tile, shift, FF      +9,355.1 / +12.0       +9,349.7 / +14.0
   array, func, SS      +20.2 / +27.9          +21.5 / +31.5
   array, func, TT      +113.0 / +19.9         +115.2 / +20.7
   array, func, FF      +158.4 / +14.0         +162.9 / +14.2
   array, shift, SS     +787.1 / +27.9         +797.0 / +27.5
   array, shift, FF     +791.7 / +14.0         +795.9 / +14.2
   ===================  =====================  =====================

The 4.25 GBd grade's setup is 141 ps larger wherever ``core_clk`` times
it (tile +177.7 ps, array +162.5 ps at func SS) and its hold is the
same. Flat timing is given below for both grades.

.. table:: Flat timing of the array (run 033)

   ======================  ====================  ====================
   Case                    5.0 GBd               4.25 GBd
   ======================  ====================  ====================
   setup at SS, func       +32.5 ps                 +173.5 ps
   setup at SS, shift      +797.1 ps                 +938.1 ps
   hold at SS, func/shift  +30.2 / +16.4 ps                 +30.2 / +16.4 ps
   hold at FF, func/shift  +14.0 / +14.0 ps                 +14.0 / +14.0 ps
   ======================  ====================  ====================

3 Not met or not run
====================

Two of the project's own steps failed, and both are listed in
signoff/pending. The top cells draw 6.020 mW against release 1.4's
6.003 mW (5.115 against 5.101 mW at 0.941 ns); the registers draw
0.073 mW more and the hold buffers and logic 0.063 mW less. The tile's
minimum budget on ``rst_n`` lies 1.1 ps above the routed top's earliest
arrival at ``u_lane2/rst_n``: the budgets were taken from a top of run 032
whose east pins had moved, and this top reaches ``rst_n`` 11 ps earlier.
The top's own hold at the tile pins and flat hold at FF are met.

The power breakdown stopped at the array's goal, so its tables of this
run exist for the tile at 0.800 ns alone, and the figures of the top cells
above are sign-off's array power less eight tiles. ``make tile-budgets``
stopped at its failure and wrote no table, so the figures of its minimum
side are read from the run's timing files. The maximum side checks the
samples against 400 ps, 10 ps under the tile constraints' 410 ps, and its
least margin was +6.6 ps. The tile budgets are checked at 0.800 ns only.
The capture simulation runs without cell delays. The tile's SLVT share
(24.9%) is that of the routed stage's report, before the timing ECO.
