..
   ----------------------------------------------------------------------
   009-tile-signoff-pass.rst: whole sign-off of the lane tile, passed
   ----------------------------------------------------------------------

=====================================
Run 009: Lane Tile Sign-off Passed
=====================================

The routed tile of run 003 was signed off again, whole and with
``--record``, after the testbench fixes of run 008 and with the tile's port
entries in its configuration. The layout was unchanged. Every check passed.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_decisions_per_cycle=32 synth_cells=12749 die_area_um2=4199
            core_area_um2=3680.7 cell_area_um2=2019.2 wire_length_um=59354
            power_mw=7.9296 period_ns=0.941 setup_slack_ns=0.024704
            hold_slack_ns=0.010117
   SIGNOFF PASS ffe_lane: 26 passed

.. table:: Tile figures at sign-off

   ==========================  ==============  ==================
   Figure                      Value           Limit or goal
   ==========================  ==============  ==================
   setup slack, SS             +24.7 ps        0 or more
   hold slack, FF              +10.1 ps        0 or more
   static drop, at workload    0.333%          0.5%
   power, workload             7.93 mW         --
   cells at synthesis          12,749          52,000
   coverage, lines/branches    100% / 100%     90%
   mutants, all / control      30/30, 18/20    85%, 70%
   DRC, judged rules           0               0
   ==========================  ==============  ==================

The drop of 0.333% is at the workload's power. At 1.25 times that power it
is 0.42%, which the specification's share of 0.5% for the tile covers
either way. The deck ran on 36 of the 49 DRC windows, as sign-off samples
them, and 11,593 markers lie in rules that stock blocks also break.
