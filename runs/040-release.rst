..
   ----------------------------------------------------------------------
   040-release.rst: release 1.7 sign-off of both grades
   ----------------------------------------------------------------------

======================================
Run 040: Release 1.7 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10 THREADS=8`` ran in a
clean clone of commit ``1278a9b`` and rebuilt both levels from the RTL
(tile and top, 8 threads). Its sign-off of the 5.0 GBd tile failed only
its drop (0.568% against 0.5%), as a sign-off of the tile in the working
checkout had shown (run 039), and the top's levels check failed with it.
The drop was listed in signoff/pending as a miss (commit ``ef0e022``), the
run was stopped during the 4.25 GBd tile's sign-off, the clone was moved
to ``ef0e022`` and ``make signoff`` was started again in it with the same
options. The layouts, built from the same committed files, were taken as
built (every stage's stamp hashes its inputs' content), and all four
sign-offs and every own step ran again: 57 minutes (3,448 s).

Of the 53 steps, 50 passed. ``power-whole`` failed on a fault of its own
(it judged the goals of the limits files with figures that a run of the
power check alone does not make, and that run counts no tile power at the
top), and ``power-breakdown`` and ``test-power-breakdown`` failed with it.
The clone was moved to ``7d683cd``, which mends the three, and ``make
power-whole power-breakdown test-power-breakdown SIGNOFF_JOBS=10
THREADS=8`` passed all three on the same build. With ``--record`` the
command writes its figures to runs/signoff.csv instead of comparing them,
so its ``record`` check is not applicable. The tables and pictures that
the run wrote into doc/ were committed from that clone.

.. code-block:: text

   SIGNOFF OPEN ffe_lane (not signed off): 26 passed; open: ir; not applicable:
                frozen, macros, antenna, rebuilt, levels, faults, record
       fail drop/VDD: 0.56843 % (at most 0.5), 3.98 mV at clkbuf_leaf_21__1368_
                (63.18, 49.41) [open: miss: 0.568% ...]
   SIGNOFF OPEN ffe_array (not signed off): 29 passed; open: levels; not
                applicable: frozen, antenna, faults, record
       fail ffe_lane: build/signoff/ffe_lane/report.json says OPEN [open: ...]
   SIGNOFF PASS ffe_lane_4g25: 27 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25: 30 passed; not applicable: frozen, antenna,
                faults, record
   figures ffe_lane: power_mw=11.971 setup_slack_ns=0.0367 hold_slack_ns=0.014013
                     ir_drop_pct=0.568
   figures ffe_array: power_mw=102.77 macro_power_mw=95.770 setup_slack_ns=0.022108
                      hold_slack_ns=0.011741 ir_drop_pct=1.629
   figures ffe_lane_4g25: power_mw=10.171 setup_slack_ns=0.1777 hold_slack_ns=0.014013
                          ir_drop_pct=0.483
   figures ffe_array_4g25: power_mw=87.312 macro_power_mw=81.369
                           setup_slack_ns=0.16311 hold_slack_ns=0.011741 ir_drop_pct=1.384
   note: activity is counted from 55.2 to 1962.4 ns of the run's 2981.6
   kept-layout: both levels keep the outline, pins, grid and spares of 134c514,
                and the tile its layout and netlist
   flat_timing: func SS setup 31.8 ps, hold 30.2 ps, PASS
   flat_timing: shift FF hold 12.3 ps, PASS
   flat_timing at 0.941 ns: func SS setup 172.8 ps, PASS
   flat_ir: VDD 2.904%, VSS 2.880% at 1.25 times the power (128.457 mW), limit 3.00%, PASS
   flat_ir at 0.941 ns: VDD 2.467%, VSS 2.447% (109.140 mW), PASS
   check-handoff-sdc: 24 passed, 0 failed
   scan_capture_tb: seed 1, 19352 flops, 7131 changed (36.8%), 0 differ, 0 unknown
   scan_capture_tb: seed 2, 19352 flops, 6414 changed (33.1%), 0 differ, 0 unknown
   scan_capture_tb: seed 3, 19352 flops, 7161 changed (37.0%), 0 differ, 0 unknown
   hold_targets: ffe_lane 224 hold buffers, within the target of 250
   hold_targets: ffe_lane 79 hold buffers on scan links, within the target of 144
   hold_targets: ffe_array 50 hold buffers on scan links, within the target of 180
   tile_budgets: 744 tile pins, least margin +10.1 ps; 1856 tile inputs at both
                 modes and corners, least minimum margin +3.1 ps
   check_tile: SLVT 3805 of 15336 cells, share 0.248
   check_array: SLVT 685 of 14121 cells, share 0.049
   signoff: 50 passed, 3 failed (power-whole power-breakdown test-power-breakdown)

   at 7d683cd, on the same build:
   PASS the tile draws 8.009 mW, within the goal of 8.148 mW
   PASS the top cells draw 5.814 mW, within the goal of 6.003 mW
   PASS the array draws 69.882 mW, within the goal of 70.088 mW
   PASS the tile draws 6.806 mW, within the goal of 6.924 mW
   PASS the top cells draw 4.940 mW, within the goal of 5.101 mW
   PASS the array draws 59.387 mW, within the goal of 59.562 mW
   FAIL the array draws 69.882 mW, over the goal of 10.000 mW   (bad input)

1 Power by window
=================

The same layouts, at TT, over the sustained window (sign-off) and over the
whole workload run (``make power-whole``). The array's whole-run figure is
its top cells plus eight times the tile's.

.. table:: Power by window in mW

   ======================  =================  =================
   Level                   0.800 ns           0.941 ns
   ======================  =================  =================
   tile, sustained         11.971             10.171
   tile, whole run         8.009              6.806
   top cells, sustained    6.995              5.943
   top cells, whole run    5.814              4.940
   array, sustained        102.765            87.312
   array, whole run        69.882             59.387
   ======================  =================  =================

The tile draws 1.49 times its whole-run power over the sustained window at
both periods, the top cells 1.20 times. The tile's drop rose from 0.370% at
the whole run's power (release 1.6, run 037) to 0.568%.

2 Top cells by group over the whole run
=======================================

Against release 1.6 (run 037), at 0.800 ns, in mW: hold buffers 0.017 to
0.015 (293 to 301 cells, now LVT), clock tree buffers 1.648 to 1.635,
registers 2.963 to 2.979, combinational 1.118 to 1.118, total 5.814 to
5.814. The tables are doc/tables/power_breakdown_040_*.rst.
