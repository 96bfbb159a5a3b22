..
   ----------------------------------------------------------------------
   021-repair-margin.rst: tile repair margin and the top's tile insertion
   ----------------------------------------------------------------------

=================================================
Run 021: Tile Repair Margin and Tile Insertion
=================================================

The two changes below come from lines of the breakdown of run 020. The
expected figures were written in this file and committed before the run
that measures them.

1 Expected
==========

.. table:: Changes and their expected gains (committed before the run)

   ====  =============================================  =============================  ==============================
   Item  Change                                         Breakdown line                 Expected
   ====  =============================================  =============================  ==============================
   T1    Tile repair at placement, after the tree and   edges 0 to 1 (+2.8 ps), 4 to   worst tile group after the
         after global route aims at the 20 ps margin    5 (+3.0) and 1 to 2 (+6.0);    tree from +2.8 to about
         in place of 0                                  61 stage endpoints under       +15 ps; routed setup on
                                                        20 ps                          sign-off's extraction from
                                                                                       +17.05 to about +27 ps; SLVT
                                                                                       share after the tree from
                                                                                       24.3% to about 26%
   A1    The top's tree adds to the tile pins the       ``adc_`` band (hold at shift   tile registers within 5 ps
         tile's measured insertion, read from the       FF 4.1 ps after routing, 23    of the top's at SS (42 ps
         tile's clock reports, in place of the 188.7    misses); spine to and from     behind before); shift-FF
         ps written at release 1.0 (231.1 ps now)       each tile                      hold at the ``adc_`` pins
                                                                                       from 4.1 to about 20 ps, no
                                                                                       ECO miss; ``cfg_`` groups
                                                                                       about 4 ps worse (more
                                                                                       insertion to derate); spine
                                                                                       from tile about 40 ps worse,
                                                                                       still over +200 ps
   ====  =============================================  =============================  ==============================

The ``cfg_`` groups of the top (+8.2 and +11.3 ps) are left to a change of
the decoder and the receive buffer, measured in a later run.

2 Measured
==========

``make all`` on commit ``0e63603`` in the build of run 020 (the tile from
its floorplan, the top from synthesis), then ``make timing-breakdown
TIMING_RUN=021``. The tables are ``doc/tables/timing_breakdown_021_*.rst``.

.. code-block:: text

   figure                                     run 020   expected  run 021
   tile worst stage group after the tree      +2.8      ~+15      +30.0 (edge 4 to 5)
   tile stage endpoints under 20 ps           61        --        0
   tile setup at SS, routed, ECO check        +17.05    ~+27      +32.60
   tile SLVT share after the tree             24.3%     ~26%      26.5%
   tile cells after the tree                  16,039    --        16,049
   tile insertion at SS (clock report)        231.1     --        216.6
   tile branches vs top flops at SS           -42       within 5  -11 to -40
   top hold at shift FF, adc_ tile pins       4.1       ~20       no miss under 14
   top cfg_tx_ready group after the tree      +8.2      ~+4       +18.7
   top cfg_ inputs group after the tree       +11.3     ~+7       +15.2
   top setup at SS, routed, ECO check         +16.90    --        +9.61 (rx count)
   top hold at shift FF, routed, ECO check    3.93      --        6.19 (rx entries)

T1 gave more than expected: every tile stage group is now at +30 ps or
more after the tree, and the routed tile passes its timing ECO (setup
+32.60 ps at SS, hold 12.74 ps at FF after one held endpoint, within
sign-off's 10 ps).

A1 removed the hold misses at the ``adc_`` tile pins. The tile branches
now come at 448 to 451 ps at SS, but the top's gated branches spread from
425 to 516 ps about their means of 467 to 489 ps, so the top's flops still
run 11 to 40 ps behind the tiles. Both ``cfg_`` groups came out better than
expected, through the top's new synthesis (the top was synthesized again
for ``METAL_REV`` 0x0300): ``cfg_tx_ready`` now reaches
``cfg_tx_data`` rather than ``index``.

The top still fails its timing ECO. Setup at SS is +9.61 ps on the receive
buffer's count, and hold at shift FF 6.19 ps on the receive buffer's
entries, whose paths the ECO guards from hold buffers because their setup
slack lies within 100 ps of the margin. The ``cfg_`` inputs need the
change of the decoder and the receive buffer, which run 022 measures.
