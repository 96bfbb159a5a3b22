..
   ----------------------------------------------------------------------
   035-release15-power.rst: power breakdown of release 1.5
   ----------------------------------------------------------------------

==========================================
Run 035: Power Breakdown of Release 1.5
==========================================

Run 033 stopped the breakdown at the top cells' goal and wrote no table of
the array, so the cause of the top cells' rise rested on the array's total
less eight tiles. ``flow/common/power_breakdown.py`` now writes every
table before it fails on a goal. It ran on the sign-off of all four
configurations of run 033 (the clean build of ``9b66c0b``), with run 033's
change counts, and wrote ``doc/tables/power_breakdown_033_*.rst`` for both
levels and grades. The tile's table at 0.800 ns came out byte-equal to the
one of run 033.

.. code-block:: text

   ffe_lane        8.009 mW
   ffe_array       FAIL the top cells draw 6.020 mW, over the goal of 6.003 mW
   ffe_lane_4g25   6.806 mW
   ffe_array_4g25  FAIL the top cells draw 5.115 mW, over the goal of 5.101 mW

1 Cause of the rise
===================

The table below compares the top cells of release 1.4 (run 030) and
release 1.5 (run 033) by group and unit, in mW at TT.

.. table:: Top cells, release 1.5 less release 1.4

   ===============================  ==========  ==========
   Group or unit                    0.800 ns    0.941 ns
   ===============================  ==========  ==========
   group: registers                 +0.073      +0.063
   group: clock tree buffers        +0.006      +0.005
   group: hold buffers (848 to      -0.026      -0.022
   219 cells)
   group: combinational             -0.037      -0.032
   unit: lane spine                 +0.041      +0.035
   unit: supervisor                 +0.023      +0.020
   unit: statistics                 +0.014      +0.013
   unit: clock tree                 +0.014      +0.012
   unit: receive buffer and         +0.005      +0.004
   decoder
   unit: repair cells (4,442 to     -0.041      -0.035
   3,580 cells)
   unit: hold buffers               -0.026      -0.022
   unit: clock trunk                -0.008      -0.007
   ===============================  ==========  ==========

Every register group changes on the same share of cycles in both
releases. Matching the 2,890 registers of both builds by instance name
(run 030's sign-off on release 1.4's build, run 033's here), 543 registers
took a larger cell (+0.091 mW), 126 a smaller one (-0.013 mW), 40 only
another threshold voltage (-0.004 mW) and 2,181 the same cell
(-0.001 mW). The spines hold 197 of the larger ones (+0.041 mW), the
supervisor 72 (+0.026 mW) and the statistics 183 (+0.014 mW). The sizing
comes from the repair after the tree: in release 1.5 it resized 2,051
cells up and inserted 21 buffers, where release 1.4's inserted 2,095
buffers and resized 262 up, and 237 top registers of drive 3 or 4 came
out of it, against 19. The cause is therefore registers sized up by the
repair, not the functional wiring of the new placement, which release
1.5's record gave: registers that kept their cell draw the same. Why the
repair sized rather than buffered was not found.

2 The packet buffer
===================

No single group holds the sizing, so the fix takes the group whose clock
pins draw the most power on cycles on which it does not change. That is
the decoder's packet buffer: 128 flops, changed on 4.2% of the cycles,
0.186 mW at 0.800 ns and 0.158 mW at 0.941 ns, of which the clock pins
draw 0.185 and 0.157 mW (internal power of 1.16 fJ a flop and cycle in
both grades; an ungated SDFHx1 whose data never changes draws 1.20 fJ,
and the data's own share is about 0.0004 mW).

The change monitor counted the cycles in which the planned gate's enable
(reset, or the decoder in ``COLLECT`` or ``WAIT``) is high, in the same
workload run as run 033's counts (its change counts came out byte-equal):

.. code-block:: text

   reset     10 of 3,727 cycles
   COLLECT   17 of 3,727 cycles
   WAIT     760 of 3,727 cycles
   enable   787 of 3,727 cycles (21.12%), closed on 2,940 (78.88%)

The gate's own power, from the top's ICGx1 gates of the same sign-off
(``u_top_regs.u_bank_gate`` and the statistics gates, interpolated to a
21% enable and 128 flops), is about 1 uW. The expected saving, counting
every cycle in which the gate is open, is therefore:

.. code-block:: text

   0.800 ns  0.1851 mW x 0.7888 - 0.0010 mW = 0.145 mW
   0.941 ns  0.1572 mW x 0.7888 - 0.0009 mW = 0.123 mW

This takes the top cells to about 5.875 and 4.992 mW, under both goals,
before any other change of the new layout. The clock tree's buffers that
drive these pins spend about 0.049 and 0.042 mW of switching on them,
which a gate could save in part. That was not counted.
