..
   ----------------------------------------------------------------------
   019-eco-rehearsal.rst: metal-only ECO rehearsal on release 1.2
   ----------------------------------------------------------------------

======================================
Run 019: Metal-Only ECO Rehearsal
======================================

``make eco-rehearsal`` ran once on the build of run 018, in the clean
checkout of the release commit ``813eba5``, with 10 jobs for the sign-off
command. It took 22 minutes. The case, tests/cases/eco_sat_sticky, is that
of run 015 with its change lists renewed for the 1.2 netlist (commit
``1f348ed``): a sticky saturation record of the tile's cursor tap read in
``STATUS[10]``, a test of the ECO flow and not part of the release, and
metal revision 0x01 at the top, so ``METAL_REV`` reads 0x0201. Every
judging step passed, and all three bad change lists were caught.

.. code-block:: text

   PASS eco-views, 61 s
   PASS eco-signoff-ffe_lane, 442 s
   PASS eco-signoff-ffe_array, 707 s
   PASS eco-flat-timing, 18 s
   PASS eco-chains-ffe_lane, 3 s
   PASS eco-shift-ffe_lane, 4 s
   PASS eco-chains-ffe_array, 4 s
   PASS eco-shift-ffe_array, 6 s
   PASS eco-bad-si, 7 s
   PASS eco-bad-unnamed-si, 4 s
   PASS eco-bad-base, 2 s
   PASS eco-bad-move, 43 s
   eco-rehearsal: 12 passed, 0 failed

1 Changes
=========

The tile's list uses 8 spare cells of clusters ``spare_band_13`` and
``spare_core_1`` and re-routes 19 nets. The record flop is
``spare_band_13_dff1``, on the ungated clock tree and its scan chain like
every spare flop. The nets it reads were traced in the 1.2 netlist: the
accumulator gate's enable (``u_acc_gate._01_``), the update term without
reset or load (``_1370_``), tap 1's two overflow terms
(``g_tap[1].u_accum._104_`` and ``_097_``), the reset (``net1202``), the
status read select (``u_csr._0113_``) and the D term of
``csr_rdata[10]`` (``u_csr._0203_``). ``csr_rdata`` now loads only on a
read and the cycle after, and the status read select already holds the
read strobe, so the change needed no logic beyond release 1.1's. The top's
list moves the load of ``METAL_REV`` bit 0 from its tie-low to its
tie-high and re-routes 2 nets. No cell was added, moved or resized.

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
015's. Both variants meet the release's power goals (6.600 and
57.722 mW).

2 Slack before and after
========================

.. table:: Slack in ps before and after the ECO

   ======================================  ==========  ==========
   Figure                                  Release     ECO
   ======================================  ==========  ==========
   tile, setup func SS                     +33.3       +33.3
   tile, hold FF                           +12.9       +12.9
   array, setup func SS                    +65.3       +65.3
   array, hold FF                          +10.5       +10.6
   flat, func SS setup / hold              +33.0 /     +33.0 /
                                           +29.2       +29.3
   flat, func FF hold                      +12.9       +12.9
   flat, shift SS setup / hold             +934.3 /    +934.3 /
                                           +29.2       +29.3
   flat, shift FF hold                     +12.9       +12.9
   record flop D, setup / hold             --          +48.1 /
                                                       +60.4
   ``csr_rdata[10]`` D, setup / hold       --          +133.8 /
                                                       +65.6
   ======================================  ==========  ==========

The two new endpoints are timed by the stage on the flow's constraints, as
worst of SS and FF. The record path has less slack than in run 015
(+104.9 ps), and still stays well clear of the tile's worst path.

3 Bad change lists
==================

``bad_si.ffe_lane.eco`` puts a spare inverter ahead of the SI pin of
``g_tap[4].u_accum.acc[9]``, behind hold buffer ``hold2279`` of the 1.2
layout. Without a ``scan`` line the stage refuses it; with the line both
chain checks fail. ``bad_move.ffe_lane.eco`` moves a cell: the stage
refuses it, and with base changes allowed ``[frozen]`` fails.

.. code-block:: text

   eco: FAIL held pin g_tap\[4\].u_accum.acc\[9\]$_SDFF_PP0_/SI is driven by
        {net1510 hold2279/Y spare_band_13_dff1_qn spare_band_13_dff1/QN} before,
        {net1510 hold2279/Y eco_record spare_band_13_inv1/Y} after, and the
        list doesn't name it
   FAIL ffe_lane chains differ from the base layout's
   scan_shift_tb: FAIL chain 0, 256 of 256 bits wrong
   eco: FAIL line 55: move changes the base layers
   FAIL  frozen       5 of 7 items passed

4 Not run or not checked
========================

* The lists name nets and cells of the 1.2 layout, so a new base layout
  needs them renewed again, as this run's were.
* A change to one level alone leaves the other level's ``[frozen]``
  nothing to compare, and the rehearsal did not try it.
* The timing ECO's metal kind was not needed, since no endpoint missed.
* The release bars of the command were not run on the ECO variants.
