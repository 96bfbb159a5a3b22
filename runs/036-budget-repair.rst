..
   ----------------------------------------------------------------------
   036-budget-repair.rst: top repair against the tile budgets, trials
   ----------------------------------------------------------------------

=====================================================
Run 036: Top Repair Against the Tile Budgets, Trials
=====================================================

Release 1.5's top reached ``u_lane2/rst_n`` 1.1 ps before the tile's
minimum budget (run 033). This run held every tile pin to its budget in
the top's hold repair, built the top with the gated packet buffer, and
mended two faults of the timing ECO at the top that the new layout
exposed. Every build was at 8 threads, from the 8_cts stage of a copy of
run 033's build, then from synthesis once the RTL changed. The tile was
not rebuilt except for its timing ECO, whose script changed, and its
final DEF and netlist stayed byte-equal to run 033's in every build.

1 Budget views
==============

``flow/common/budget_views.py`` writes the tile's SS and FF views with
every input's hold table raised to its minimum budget plus the early
clock of the register that the budget counts from, less the top's hold
uncertainty. On run 033's routed top, the top's hold check against these
views gave exactly the margins of ``make tile-budgets``, so the views and
the check agree:

.. code-block:: text

   u_lane2/rst_n            func FF  -1.08 ps   (tile-budgets -1.1)
   u_lane1/adapt_shift[3]   func FF  +8.90 ps   (+8.9)
   u_lane5/csr_wdata[6]     func FF  +14.17 ps  (+14.2)
   u_lane0/adc_valid        func FF  +30.97 ps  (+31.0)

Without the uncertainty taken off, the check read 8 ps less at every pin,
and a repair to 10 ps above it would have padded 78 sample pins at shift
SS, whose maximum side had +6.6 ps in run 033.

2 Trials
========

The table gives each build's timing ECO at the top. The first kept
release 1.5's RTL. The others carry the gated packet buffer and
``METAL_REV`` 0x0500.

.. table:: Top timing ECO by trial

   =====  ================================  ====================  ==============================
   Trial  Change                            ECO                   Result
   =====  ================================  ====================  ==============================
   A      budget views, release 1.5 RTL     54 endpoints at       setup at SS +11.3 ps and hold
                                            shift FF, 36 cells    at shift FF +11.8 ps on the
                                                                  ``cfg_tx_*`` registers, failed
   B      gated packet buffer               72 endpoints at       setup at SS -5.1 ps on 26
                                            shift FF (-3.2 ps),   endpoints, failed
                                            64 cells
   C      setup guard 60 ps at the top      35 guarded, 98 cells  setup +23.5 ps, hold 10.75 ps
                                                                  on ``land_valid``, failed
   D      two fast buffers, price 2.5       as C                  as C
   E      fast buffers priced at 2.2        35 guarded, 99 cells  setup +23.5 ps, hold +14.0 ps,
                                                                  passed
   =====  ================================  ====================  ==============================

At the CTS stage the budget views added about 16 hold buffers in trial A
(123 against 107), on the paths to ``rst_n`` and ``adapt_*``, and every
ECO check of the tile pins passed in every trial.

Trial B showed the first fault. The routed top held the
``cfg_tx_ready`` paths of the decoder's response registers at -3.2 to
+11 ps at shift FF, and the ECO repaired ``cfg_tx_data[6]`` with two
BUFx2 on the trunk ahead of the port's fanout, 29.6 and 28.1 ps at SS.
That trunk had 52.6 ps of setup, just above the guard's limit of 50 ps,
so the guard let both buffers through, and 26 endpoints ended under the
setup margin. The repair chains up to two buffers before one pin, so the
guard at the top now covers two (60 ps).

Trial C showed the second. ``u_decoder.u_rx_buffer.land_valid`` started
at -0.91 ps at shift FF with 61.62 ps of setup. As a guarded endpoint it
took one LVT buffer (+9.51 ps) and its driver as RVT (+1.95 ps), and
stopped at 10.75 ps with 36.58 ps of setup left, because a second buffer
(+8.4 ps) at 2.5 times its gain would have cost more than that. The
price was measured on five guarded ``cfg_`` endpoints of trial B's
routed top, one buffer at a time before the D pin, as setup at SS in
functional mode and hold at shift FF:

.. table:: Setup cost at SS per ps of hold gained at FF, trial B

   ==================================  ===========  =====  =====  =====
   Endpoint                            Hold before  SLVT   LVT    RVT
   ==================================  ===========  =====  =====  =====
   ``land_valid``                      -0.91        1.87   1.99   2.14
   ``state[0]``                        6.58         1.99   2.16   2.37
   ``cfg_tx_data[6]``                  -3.17        2.00   2.17   2.37
   ``land_entry[9]``                   3.07         1.92   2.13   2.45
   ``index[1]``                        10.70        1.85   2.01   2.24
   ==================================  ===========  =====  =====  =====

The fast buffers therefore cost at most 2.17 times their gain, against
2.4 to 2.6 for the RVT hold buffers of run 022, and the top prices them
at 2.2 and allows two. The checks after the ECO read both corners again,
so a wrong price would fail one. In trial E ``land_valid`` took two fast
buffers and ended above 14 ps, and every check passed: setup +23.5 ps at
SS and hold +14.0 ps at FF and +23.2 ps at SS in the ECO's own timing.

3 The build of the release
==========================

Trial E's tree is that of the release commit. Its top-level checks, run
before the release run, gave the figures below.

.. code-block:: text

   tile-budgets   least maximum margin +12.4 ps, least minimum margin +14.7 ps, pass
   kept-layout    outline, pins, grid, spares equal to 9b66c0b; tile DEF and netlist byte-equal
   sign-off       ffe_array --only timing,power: setup +23.0 ps, hold +14.0 ps, top cells 5.814 mW
   flat timing    func FF hold 14.0 ps, shift FF hold 14.0 ps, pass at both grades
   hold targets   tile 224 (79 on scan links), top 293 (47 on scan links)

No whole sign-off ran on these builds. Run 037 is the release run.
