..
   ----------------------------------------------------------------------
   022-cfg-paths.rst: the top's configuration port paths
   ----------------------------------------------------------------------

==================================
Run 022: The Top's ``cfg_`` Paths
==================================

The changes below come from lines of the breakdown of run 020, as run 021
left them. The expected figures were written in this file and committed
before the run that measures them.

1 Paths read before the change
==============================

Read at SS after the tree of run 021's build (``8_cts``, functional
constraints, propagated clocks):

* ``cfg_`` data inputs into the receive buffer (+15.2 ps): the input
  budget of 470 ps, the port buffer (46 ps), three hold buffers (121 ps)
  and one AO332 (48 ps) into ``head_entry``. The hold buffers come from
  hold at FF: the buffer's registers hang on the east trunk and the
  reference register of the port budgets on the west one, so only the
  root is shared, and the derate on about 390 ps of unshared tree puts the
  capture clock 38 ps behind the reference at FF and 52 ps before it at
  SS.
* ``cfg_rx_valid`` into the entries and the count (+15.6 ps): seven gates
  after the port buffer (about 165 ps), one of them a hold buffer, through
  the push, the count and an enable with a fanout of 20.
* ``cfg_tx_ready`` into the output registers (+18.7 ps): the port buffer
  (50 ps), the load enable (AOI21 and AND3, 64 ps), a buffer, one hold
  buffer and an AO332 into ``cfg_tx_data``.
* The top's routed timing ECO fails on the same paths: setup +9.61 ps on
  the receive buffer's count, and hold at shift FF 6.19 ps on its entries,
  whose paths the ECO's setup guard of 100 ps keeps free of hold buffers.

2 Expected
==========

.. table:: Changes and their expected gains (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   C1    The receive buffer lands each word in a       ``cfg_`` inputs into the      group after the tree from
         register of its own, with only the reset      receive buffer, +15.2 ps      +15.2 to about +45 ps; the
         between pin and D; the two entries take it                                  ``cfg_rx_valid`` paths from
         one clock later, and ``cfg_rx_valid``                                       seven gates to two
         selects between two precomputed ready
         values. Words, order, head and ready are
         as before.
   C2    The decoder computes the output registers',   ``cfg_tx_ready`` into the     group after the tree from
         state's and index's next values for both      output load enable, +18.7     +18.7 to about +70 ps
         levels of ``cfg_tx_ready``, which selects     ps
         between them at the registers
   E1    The top's timing ECO guards setup paths       routed top: hold at shift     routed ECO check passes:
         within 35 ps of the margin, as the tile's     FF 6.19 ps on the entries,    setup +20 ps or more at SS,
         does, in place of 100 ps                      34 misses                     hold 14 ps or more at FF
   ====  ============================================  ============================  ==============================

The hold buffers on the ``cfg_`` inputs stay: the budget's minimum of 0 ps
counts from the reference register, and hold at FF still needs about
60 ps on these paths. C1 and C2 take logic out of the window that the
buffers leave.

3 Added after the first look
============================

The first build of C1, C2 and E1 left three hold misses at shift FF on
``cfg_`` input paths (``rx_ready`` 8.87 ps, ``land_valid`` 12.29 ps,
``state[2]`` 13.97 ps), all guarded because their setup lies within 55
ps. The shift mode's own clock path explains them: ``scan_clk`` enters on
the east edge and reaches ``clock_mux`` beside the clock port over 148 um
of unbuffered wire, with a 75 ps edge at FF, and the mux then takes 86 ps.
Port budgets count from a register's clock, so the early and late
derates on this shared path (15.1 ps apart at FF in shift, 5.6 ps in
func) go uncredited on every shift-mode port path. This item was written
and committed before the run that measures it.

.. table:: Added change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   E2    Three repeaters on ``scan_clk`` between its   routed top: hold at shift     shared early and late arrival
         pin and ``clock_mux``, at the pin and at a    FF on ``cfg_`` inputs, 8.87   at FF in shift from 15.1 to
         third and two thirds of the way               ps                            about 7 ps apart; the three
                                                                                     misses gone; func unchanged
   ====  ============================================  ============================  ==============================

4 Measured, first two builds
============================

``make all`` on commit ``4fb3d87`` (C1, C2, E1), then on ``89933e4`` (E2),
in the build of run 021, then ``make timing-breakdown TIMING_RUN=022`` on
the first. The tables ``doc/tables/timing_breakdown_022_*.rst`` are from
the first build.

.. code-block:: text

   figure                                      run 021   expected   4fb3d87   89933e4
   top cfg_ inputs group after the tree        +15.2     ~+45       +37.5     --
   top cfg_tx_ready group after the tree       +18.7     ~+70       +43.8     --
   top worst setup after the tree              +0.1      --         +27.0     +25.4
   top cells after the tree                    13,097    --         14,296    14,256
   top setup at SS, routed, ECO check          +9.61     >= +20     +24.82    +21.08
   top hold at func FF, routed, ECO check      14.0      >= 14      14.04     14.12
   top hold at shift FF, routed, ECO check     6.19      >= 14      8.87      8.10
   shift-FF misses, all guarded                34        0          3         19
   shift clock shared path, early to late, FF  15.1      ~7         --        16.7

C1 and C2 gave about half the expected gain: the paths kept their hold
buffers, which hold at FF needs, and the ``cfg_tx_ready`` fanout of 25
takes a buffer of its own. The routed setup now passes (+24.82 ps), but
hold at shift FF still misses on three ``cfg_`` input paths, whose setup
at SS (35 to 54 ps) lies inside the guard.

E2 did not work: the repeaters keep the edge sharp, but the 148 um of wire
between them still takes most of the delay, so the shared path's early and
late arrivals at FF stayed 16.7 ps apart. The repeaters were taken out
again. The misses at shift FF need about 6 ps at FF, one buffer of about
30 ps at SS, on paths with 35 to 54 ps of setup at SS: the setup side has
to gain first.

5 Third change
==============

This item was written and committed before the run that measures it.

.. table:: Third change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   E3    The top's repair at placement, after the      ``cfg_`` inputs (+37.5 ps)    both ``cfg_`` groups after the
         tree and after global route aims at 45 ps     and ``cfg_tx_ready`` (+43.8   tree at about +55 ps; the
         of setup slack in place of 20, as the tile's  ps) after the tree; routed    shift-FF misses repaired by
         did in run 021; the top's SLVT share is       shift-FF misses at 35 to 54   the ECO, none guarded; top
         6.4% against the cap of 28%                   ps of setup                   SLVT share about 10%
   ====  ============================================  ============================  ==============================

6 Measured E3, and two further changes
======================================

``make all`` on commit ``fed146f`` (E3) in the same build.

.. code-block:: text

   figure                                      4fb3d87   expected   fed146f
   top worst setup after the tree              +27.0     --         +27.7
   top cells after the tree                    14,296    --         14,159
   top setup at SS, routed, ECO check          +24.82    --         +26.38
   top hold at shift FF, routed, ECO check     8.87      >= 14      5.86
   shift-FF misses                             3         0          24

E3 did not work. Repair spent its margin on the ``cfg_`` paths' gates,
which made them faster at FF too, and hold at shift FF missed on 24
endpoints, 21 of them ``cfg_tx_ready`` paths. Read at SS and FF on the
routed top, each missed endpoint's setup S and hold H give S + 2.5 H of 55
to 61 ps (one buffer costs about 2.5 times at SS what it gives at FF), so
no whole buffer fits where 20 ps of setup and 14 ps of hold are both due.
The margin goes back to 20 ps. The two changes below were written and
committed before the run that measures them.

.. table:: Further changes and their expected gains (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   C3    The receive buffer decodes ready from the     routed top, 4fb3d87: shift    the endpoint is gone; the
         words held (two stored, or one stored and     FF hold 8.87 ps at            ``cfg_`` outputs group after
         one landed) once the first edge after reset   ``rx_ready`` with 35.4 ps     the tree from +60.8 to about
         has passed, in place of a register that       of setup at SS, the only      +30 ps; the ``cfg_`` inputs
         takes ``cfg_rx_valid``; ready at the pin is   miss without room for a       now meet only ``land_`` and
         the same in every cycle                       buffer                        the entries
   E4    The top ECO's setup guard is one buffer's     routed top, 4fb3d87:          ``land_valid`` (12.29 ps, 54.4
         cost at SS, 30 ps (BUFx2 hold buffers took    ``land_valid`` guarded at     ps of setup) repaired; routed
         28.7 to 30.7 ps in run 022), in place of 35   12.29 ps with 54.4 ps of      ECO check passes with setup
                                                       setup                         +20 ps and hold 14 ps or more
   ====  ============================================  ============================  ==============================

7 Measured C3 and E4, and the ECO's smaller hold steps
======================================================

``make all`` on commit ``db7a0d6`` (C3, E4) in the same build.

.. code-block:: text

   figure                                      fed146f   expected   db7a0d6
   top worst setup after the tree              +27.7     --         +4.8
   top cells after the tree                    14,159    --         14,182
   top setup at SS, routed, ECO check          +26.38    >= +20     +20.16
   top hold at shift FF, routed, ECO check     5.86      >= 14      7.25
   shift-FF misses, all guarded                24        0          9

C3 removed the ``rx_ready`` endpoint. E4 did not repair ``land_valid``:
the nine misses that stayed all had 47.5 to 49.4 ps of setup at SS, just
inside the new guard of 50 ps, and needed 0.8 to 6.8 ps of hold at FF.
The worst setup after the tree moved to the ``cfg_rx_ready`` output
(+4.8 ps before repair at global route); the routed top meets +20 ps.

A whole BUFx2 (about 11 ps at FF for 29 ps at SS) was the ECO's only step,
too large for these. The ECO now takes smaller steps on a guarded
endpoint: first one SLVT (or LVT) buffer before its pin, then its own
driver at a higher Vt or a smaller size, each kept only if the endpoint's
setup at SS read in the guard session stays at the margin after 2.5 times
the hold gained (hold buffers cost 2.4 to 2.6 times at SS what they give
at FF). The guard session now records each pin's least setup slack for
that. This step was written against the routed database of ``db7a0d6``,
by running the top's timing ECO stage again on it; its gain was not
written down before those runs.

.. code-block:: text

   figure                                      db7a0d6   with smaller steps
   shift-FF misses after the ECO               9         0
   top hold at shift FF, routed, ECO check     7.25      14.02
   top hold at func FF, routed, ECO check      14.05     14.05
   top setup at SS, routed, ECO check          +20.16    +20.16
   cells added by the ECO                      51        60 (9 SLVT BUFx2)

The tile's timing ECO, run again because its script changed, gave the
same result as in run 021: no tile endpoint is guarded.

8 Two findings of the first sign-off reads, and their changes
=============================================================

On the build of section 7, ``signoff run --only
slack,clocks,electrical,power,size`` passed every item at the top, but
read the top's worst setup at SS as +19.95 ps (``cfg_tx_ready`` to
``state[0]``), 0.2 ps under the layout tool's +20.16 ps and so under the
20 ps margin. ``make tile-budgets`` then failed: the routed top needs the
tile's ``csr_rdata`` 7.5 ps earlier than the tile's 450 ps output budget
promises (``u_lane6/csr_rdata[12]``), since the hold buffers on the
spine's read path now lie in its setup window. The changes below were
written and committed before the run that measures them.

.. table:: Changes and their expected gains (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   T2    The tile's output budget of ``csr_rdata``     spine from tile, routed:      tile budgets check passes with
         and ``csr_rvalid`` is 470 ps in place of      the top needs the read data   12.5 ps to spare; the tile's
         450; the other outputs keep 450               by 329.5 ps after the tile's  own read-data paths keep over
                                                       clock                         +100 ps
   E5    The top's timing ECO repairs setup at SS      routed top: sign-off's        sign-off's top setup at SS
         first, to 21.5 ps (sign-off read 0.2 ps       worst setup +19.95 ps         +20 ps or more; hold at both
         under the layout tool here, and stands up                                   FF modes 14 ps or more in the
         to 1.2 ps from it on port paths), then hold                                 ECO check
         at shift and func FF
   ====  ============================================  ============================  ==============================

9 Measured T2 and E5
====================

``make all`` on commit ``5bec127`` (T2, E5) in the same build: the tile from
synthesis, which its new output budget changed, and the top from the
tile's new views.

.. code-block:: text

   figure                                      expected     5bec127          f. margin 20
   tile setup at SS, routed, ECO check         --           +33.50           +33.50
   tile hold at FF, routed, ECO check          --           11.77 (1 held)   11.77 (1 held)
   top cells after the tree                    --           12,298           12,298
   top setup at SS, routed, before the ECO     --           +32.28           +32.28
   top setup at SS, routed, ECO check          >= +21.5     +20.29 (miss)    +20.21
   top hold at shift FF, routed, ECO check     >= 14        11.99 (2 miss)   14.09
   top hold at func FF, routed, ECO check      >= 14        14.09            14.09

E5 did not work as planned: the setup session found nothing under 21.5 ps
(the routed top started at +32.28 ps), and the hold buffers that followed
took ``cfg_tx_last`` to +20.29 ps, under the 21.5 ps check, while two
shift-FF endpoints could not be repaired within it. The margin went back to
the flow's 20 ps, with the setup session kept first (last column); the ECO
check then passes. The top's setup at sign-off is read in the release run.
The tile budgets check is read in the release run too.

10 The read data's budget again
===============================

The routed top of commit ``dd6ac2e`` needs the tile's ``csr_rdata`` 273.8 ps
after the tile's clock (``u_lane4/csr_rdata[10]``), so the tile budgets
check fails again, by 28.2 ps at 470 ps. The path is the spine's read gate:
the tile's read data feed a comparator of 16 bits (XNOR, then OR trees of
four and five inputs) into the enable of the gate's ICG, whose clock comes
before its registers' and whose setup is 48.6 ps. The comparator, with
+128.7 ps of real slack, is left slow by repair, so its delay follows the
layout: the two routed tops needed the read data by 329.5 and 273.8 ps.
The item below was written and committed before the run that measures it.

.. table:: Change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   T3    The tile's read-data output budget is 550     tile budgets, routed top of   check passes with about 50 ps
         ps: the worse of the two routed tops' needs   ``dd6ac2e``: 498.2 ps needed  to spare; the tile's read data
         (498.2 ps) and about 50 ps for the next       against 470                   leave it about 145 ps after
         layout                                                                      its clock, within the 222 ps
                                                                                     that 550 ps leaves
   ====  ============================================  ============================  ==============================

11 Flat hold on the top's port paths
====================================

``make all`` on commit ``9fce8e4`` (T3, the chain walk through clock
inverters) passed the ECO checks of both levels (tile setup +39.95 ps, top
+20.82 ps, hold 14.02 ps) and ``make tile-budgets`` (least margin +8.2 ps),
but ``make flat-timing`` read hold at shift FF as 8.9 ps, on
``cfg_rx_data[2]`` into ``land_entry[2]``, which the top alone reads at
14 ps or more. Flat timing counts the port budgets from the mean clock
arrival over all registers, the tiles' 16,000 included, and the tiles'
registers reach their clock earlier than the top's: the top's branches
were balanced to the tiles in one round with whole delay cells of 33.6 ps,
and came out 7 to 25 ps after them at SS (``cts:`` lines of the top's
tree log). The flat reference register therefore sits about 5 ps earlier
at FF, and every top input path loses that much hold in flat timing.

A first answer, developed on that build by running the top's timing ECO
again, gives the top's input-port paths their own hold target of 19 ps,
reached only by the small steps within each endpoint's setup budget, which
now counts the hold that the session has already added (E6). Its gain was
not written down before those runs: flat hold at shift FF rose from 8.9
to 9.8 ps, now on ``cfg_tx_ready`` into ``state[2]``, whose setup at SS
leaves no room for more. The item below was written and committed before
the run that measures it.

.. table:: Change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   A2    The top's tree balances the tile branches     flat hold at shift FF 9.8     tiles' registers within the
         12 ps behind the top's own (``tile_lead``     ps on a top input path; the   top's branches at SS; flat
         -12 ps), the mean overshoot of the top's      top's branches 7 to 25 ps     hold at shift FF on top input
         branches after balancing                      after the tiles at SS         paths within 1 ps of the top's
                                                                                     own, 10 ps or more; hold at
                                                                                     the ``adc_`` tile pins about 6
                                                                                     ps lower at FF, repaired by
                                                                                     the ECO
   ====  ============================================  ============================  ==============================

Measured on commit ``9204a01`` with the ECO's dont_touch guard added to the
small steps (a tile pin's band net is dont_touch): the tiles now sit
within the top's branches at SS (427.5 to 428.1 ps aimed, against 430.8 to
447.2 ps), but hold at the ``adc_`` tile pins fell to 10.46 ps at shift FF,
where the band's dont_touch nets take no buffer, and the input-port pass
took ``cfg_tx_valid`` to +18.49 ps of setup, under the margin. A2 at
-12 ps is too much. The next item was written and committed before the
run that measures it.

.. table:: Change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   A3    ``tile_lead`` -6 ps, and the input-port pass  as A2                         flat hold at shift FF 10 ps or
         prices hold at 3 times its gain in setup                                    more; ``adc_`` tile pins about
         (the 2.5 of the other steps let                                             12 ps at shift FF; top setup
         ``cfg_tx_valid`` fall under the margin)                                     +20 ps or more
   ====  ============================================  ============================  ==============================

Measured on commit ``88264c3`` (A3): the top's ECO check failed with setup
+10.60 ps on ``index[2]`` and four shift-FF misses at 11.79 ps and more;
this layout put the ``cfg_`` paths where the setup estimate of the small
steps did not hold. A2 and A3 are taken back: the tiles are balanced as
before (``tile_lead`` 0) and the input-port pass prices hold at 2.5 times,
the layout of commit ``b5f3eed`` with the dont_touch guard, whose ECO check
passed (setup +20.79 ps, hold 14.02 ps) and whose flat hold at shift FF is
9.8 ps, 0.2 ps under the 10 ps margin.

A further trial, not committed, added a second shift-FF session to the top's
ECO, so that the input-port pass could work from setup figures read again
after the first: it took ``cfg_tx_data[15]`` to +12.75 ps of setup at SS,
since the higher-Vt drivers of these endpoints cost more than 2.5 times
their hold gain at SS. It was dropped. The release is built from
``2151dad``'s layout, with flat hold at shift FF 9.8 ps on ``cfg_tx_ready``
into ``state[2]``, 0.2 ps under the margin.
