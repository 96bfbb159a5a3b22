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
