..
   ----------------------------------------------------------------------
   014-release.rst: release 1.1 sign-off from a clean checkout
   ----------------------------------------------------------------------

======================================
Run 014: Release 1.1 Sign-off
======================================

``make signoff`` ran from a clean checkout of commit ``458c034`` with 10
jobs for the sign-off command, in 31 minutes. It rebuilt both levels from the RTL, with
the spare cells and the timing ECO stages in both base flows, signed off
the tile and then the array with the locked limits and outline goals, and
ran every check of the project's own. The figures in runs/signoff.csv
were recorded with ``--record`` from a build of the same layouts (commit
``68b64b9``), and the clean run's ``record`` check compared against them.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults                            (470 s)
   SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna, faults
                                                                   (852 s)
   check-handoff-sdc: 12 passed, 0 failed
   flat_timing: func SS setup 25.7 ps, hold 26.6 ps, PASS
   flat_timing: func FF hold 14.0 ps, PASS
   flat_timing: shift SS setup 930.1 ps, hold 25.8 ps, PASS
   flat_timing: shift FF hold 14.0 ps, PASS
   flat_ir: VDD 2.017%, VSS 2.066% at 1.25 times the power (90.556 mW), limit 3.00%, PASS
   spare_map: tile   worst  11.2 um from u_products._11426_ to spare_band_12
   move_cost: 3 gates moved 29.8 um in all, path 25.71 -> -130.81 ps, 5.25 ps per um
   signoff: 21 passed, 0 failed

The tables and pictures that the run writes into doc/ came out equal to
the committed ones, and the checkout stayed clean.

1 Changes since release 1.0
===========================

The function, the outline, the pins and the grid are those of release 1.0
(run 013). These changed.

* Spare cells: 28 clusters of 14 cells in the tile and 12 at the top,
  placed and fixed before global placement. The tile's core grew from 225
  rows of 1,122 sites to 228 rows of 1,136 sites, inside the same 64.8 um
  die, so that utilization at placement start stays at 54%.
* ``METAL_REV`` at top address 0x05 on 32 tie cells, with the open tie of
  each bit placed beside the one in use.
* A timing ECO after routing in both base flows, which repairs hold at FF
  in both modes to 14 ps on sign-off's extraction. It added 30 hold
  buffers in the tile (worst shift-FF hold 7.9 ps before it) and 18 at the
  top (10.8 ps before it), with 0 router violations.
* The tile's flow constraints give the sample inputs 10 ps less hold time
  than their budget, because the top's band buffers can't be padded. The
  top's worst shift-FF hold in release 1.0 was at a sample pin once its
  cfg paths were buffered.
* The tile's Liberty views are timed on the hand-off SPEF.
* The hand-off SDC of shift mode holds ``scan_en`` at the scan flops'
  enables, since OpenSTA left the registers behind a clock gate untimed
  with the port held.
* The top's chain check follows inverter pairs that repair put on the scan
  nets to the tiles. A copy of the final DEF with the buffer that drives
  ``u_lane0/scan_in[1]`` made an inverter failed it, as it should
  ("scan_in[1] reaches u_lane0/scan_in[1] through 3 inverters").

2 Release 1.0 against release 1.1
=================================

The table compares the two releases. Utilization at placement start is
that of the tile's floorplan check, and without the spares it leaves out
their 49.81 um2.

.. table:: Run 013 against run 014

   ======================================  ==================  ==================
   Figure                                  Release 1.0         Release 1.1
   ======================================  ==================  ==================
   cells at synthesis, tile / top          12,749 / 9,901      12,749 / 9,932
   placed cells, tile / top                13,364 / 15,320     13,842 / 15,356
   cells in all levels                     111,865             111,864
   spare cells, tile / top                 --                  392 / 168
   cell area, tile / top (um2)             2,019.2 / 2,192.2   2,101.0 / 2,186.6
   tile core (um2)                         3,680.7             3,776.3
   tile utilization at placement start     54.5%               54.4%
   same, without the spares                54.5%               53.1%
   tile utilization, final                 55.5%               56.3%
   setup, tile / array (func, SS, ps)      +24.7 / +98.3       +26.4 / +70.4
   hold, tile / array (FF, ps)             +10.1 / +5.0        +13.9 / +14.1
   flat setup, func SS (ps)                +23.8               +25.7
   flat hold, shift FF / func FF (ps)      +3.6 / +7.8         +14.0 / +14.0
   power at TT, tile / array (mW)          7.93 / 70.36        8.19 / 72.44
   static drop, tile / top                 0.333% / 1.22%      0.333% / 1.19%
   flat drop at 1.25 x power (VSS)         2.007%              2.066%
   wire length, tile / top (um)            59,354 / 131,280    59,354 / 129,747
   ======================================  ==================  ==================

The array's setup slack at SS fell from 98.3 ps to 70.4 ps. The top's
synthesis changed with ``METAL_REV``, and its placement with the spares,
and the worst path is again a ``cfg_`` input to the decoder. The power rose
by 3% with the hold buffers and the spare flops on the clock tree.

3 Not run or not checked
========================

* The command's release bars were run after ``make signoff`` on the same
  build, with ``signoff run --release`` and an output folder of its own for
  each level. Both passed. The tile's extra bench is left out there, so its
  control mutants stand at 18 of 20 (the ``load_in`` and ``request_valid``
  reset mutants survive).

  .. code-block:: text

     SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, macros,
                  antenna, rebuilt, levels, faults
     SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna,
                  faults

* DRC ran on the windows that sign-off samples (36 of 49 on the tile, 124
  of 620 on the array).
* Scan capture is not simulated, and the tile testbench did not run on
  the netlists.
* The build of the recorded figures first failed two of its own steps:
  the four-state reset run expected 0 at address 0x05, and the hand-off
  check missed the array's worst shift hold at SS by 3.7 ps. Commit
  ``6c1f208`` fixed both before this run.
