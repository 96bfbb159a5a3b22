..
   ----------------------------------------------------------------------
   015-eco-rehearsal.rst: metal-only ECO rehearsal on release 1.1
   ----------------------------------------------------------------------

======================================
Run 015: Metal-Only ECO Rehearsal
======================================

``make eco-rehearsal`` ran once on the build of run 014, in the clean
checkout of the release commit ``458c034``, with 10 jobs for the sign-off
command. It took 20 minutes. The case is tests/cases/eco_sat_sticky: a
sticky saturation record of the tile's cursor tap read in ``STATUS[10]``,
which is a test of the ECO flow and not part of the release, and the metal
revision 0x01 at the top. Every judging step passed, and both bad change
lists were caught.

.. code-block:: text

   PASS eco-views, 53 s
   PASS eco-signoff-ffe_lane, 384 s
   PASS eco-signoff-ffe_array, 646 s
   PASS eco-flat-timing, 21 s
   PASS eco-chains-ffe_lane, 4 s
   PASS eco-shift-ffe_lane, 4 s
   PASS eco-chains-ffe_array, 6 s
   PASS eco-shift-ffe_array, 7 s
   PASS eco-bad-si, 9 s
   PASS eco-bad-unnamed-si, 4 s
   PASS eco-bad-base, 3 s
   PASS eco-bad-move, 42 s
   eco-rehearsal: 12 passed, 0 failed

1 Changes
=========

The tile's list uses 8 spare cells of two clusters and re-routes 19 nets.
The record flop is ``spare_band_15_dff0``, which was already on the clock
tree and its scan chain. Two NAND2s, a NOR2, an inverter and the AOI22 of
the same cluster form its next state from the accumulator's clock gate
enable, the update term, the two overflow nets of tap 1 and the reset, and
the AO22 and an
inverter of ``spare_core_3`` put it into the read data of ``STATUS[10]``
ahead of the ``csr_rdata[10]`` flop, whose D pin is the one pin cut. The
top's list moves the load of ``METAL_REV`` bit 0 from its tie-low to its
tie-high, which re-routes 2 nets. No cell was added, moved or resized.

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

``[frozen]`` compared each ECO layout with the release's DEF and kept the
base layers, placement, clock tree, ports, pins, pin order and outline.
``equiv`` compared each ECO netlist with the synthesis of the patched RTL
(``rtl.patch``, and ``metal_rev.patch`` with 0x0101). The top's variant
was signed off on the tile's ECO views and its sign-off run. The variants
ran with ``--record``, and runs/signoff.csv holds their figures under
``ffe_lane-eco`` and ``ffe_array-eco``.

2 Slack before and after
========================

The table gives the slacks of the release (run 014) and of the ECO
variants, from sign-off and from the flat timing of both levels.

.. table:: Slack in ps before and after the ECO

   ======================================  ==========  ==========
   Figure                                  Release     ECO
   ======================================  ==========  ==========
   tile, setup func SS                     +26.4       +26.4
   tile, hold FF                           +13.9       +14.0
   array, setup func SS                    +70.4       +70.4
   array, hold FF                          +14.1       +14.1
   flat, func SS setup / hold              +25.7 /     +25.7 /
                                           +26.6       +26.6
   flat, func FF hold                      +14.0       +14.0
   flat, shift SS setup / hold             +930.1 /    +930.1 /
                                           +25.8       +26.3
   flat, shift FF hold                     +14.0       +14.0
   record flop D, setup / hold             --          +104.9 /
                                                       +26.8
   ``csr_rdata[10]`` D, setup / hold       --          +191.2 /
                                                       +52.8
   ======================================  ==========  ==========

The new paths keep well clear of the tile's worst path, so the spares'
distance cost nothing at the level's worst slack. The two new endpoints are
timed by the stage on the flow's constraints, as worst of SS and FF.

3 Bad change lists
==================

``bad_si.ffe_lane.eco`` puts a spare inverter ahead of the SI pin of
``g_tap[2].u_accum.acc[9]``. Without a ``scan`` line naming the pin the
stage refuses it. With the line it builds, equivalence with scan_en at 0
still holds, and both chain checks fail:

.. code-block:: text

   eco: FAIL held pin g_tap\[2\].u_accum.acc\[9\]$_SDFF_PP0_/SI is driven by
        {net1099 hold1415/Y spare_band_15_dff0_qn spare_band_15_dff0/QN} before,
        {net1099 hold1415/Y eco_record spare_band_15_inv1/Y} after, and the
        list doesn't name it
   FAIL ffe_lane chains differ from the base layout's
   scan_shift_tb: FAIL chain 1, edge 1028: scan_out 0, expected 1

``bad_move.ffe_lane.eco`` moves a cell. The stage refuses it, and with base
changes allowed for the demonstration sign-off's ``[frozen]`` fails:

.. code-block:: text

   eco: FAIL line 53: move changes the base layers
   FAIL  frozen       5 of 7 items passed

4 Not run or not checked
========================

* The bad SI list names a hold buffer of the release layout
  (``hold1415``), so a new base layout needs a new list.
* A change to one level alone leaves the other level's ``[frozen]``
  nothing to compare, and the rehearsal did not try it.
* The timing ECO's metal kind was not needed, since no endpoint missed.
  A separate trial on the release top, with the hold margin raised to
  15 ps at shift FF, first stopped on the spares' dont-touch mark (fixed
  in commit ``02ed188``, which leaves the base layouts byte-equal). It then
  put 11 endpoints behind spare buffers or spare inverter pairs, added,
  moved and resized no cell, re-routed 37 nets without a router violation,
  and its check passed (hold 15.1 ps, setup 71.0 ps at SS). That layout
  was not signed off.
* The release bars of the command were not run on the ECO variants.
