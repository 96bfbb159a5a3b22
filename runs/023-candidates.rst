..
   ----------------------------------------------------------------------
   023-candidates.rst: candidates of the plan for release 1.3
   ----------------------------------------------------------------------

=====================================
Run 023: Candidates for Release 1.3
=====================================

The plan for release 1.3 names six candidates to confirm or drop by the
timing breakdown (specification, section 11). The guides and useful-skew
trials ran on the build of run 021 (commit ``dd02386``, tile from its
floorplan, judged after clock tree synthesis), as scratch copies of the
tile's scripts that were not committed. Their expected figures were not
written down before those trials; they are judged against run 021's
figures. The other rows read runs 021 and 022.

.. table:: Candidates of the plan for release 1.3 and what became of them

   ====================================  ================================================================  ======================
   Candidate                             Figures                                                           Outcome
   ====================================  ================================================================  ======================
   Synthesis aimed at 0.800 ns with the  Synthesis at 0.800 ns gave 14,528 cells and 2,021.7 um2, 6.9%     taken as it stands:
   path groups; arithmetic chosen for    over release 1.2's, with every tile stage group +30 ps or more    the period and the
   the products and the tree split       after the tree once repair aimed at 20 ps (run 021). Synthesis's  constraints are all it
                                         own path groups do not change its timing, and it chooses the      reads
                                         form of products and adder trees from the clock and the library
                                         alone, with no option to set one (tools/README.rst).
   Data-flow placement guides of the     Tile after the tree: worst stage group +27.3 ps (edge 4 to 5)     dropped: no gain
   tile (copies at the foot of each      against +30.0 ps without guides; the tree's worst slack 22.4 ps
   multiplier column)                    against 23.7 ps.
   SLVT within the cap on the worst      Spent through the repair margin of run 021 (T1), not by a list    taken, through the
   cones                                 of cones: the tile's SLVT share rose from 24.3% to 26.5% after    repair margin
                                         the tree and 26.1% routed, within 28%; the top's is 6.4%.
   Useful skew on stage registers,       The tree builder, asked for up to 30 ps of skew with a bound of   dropped: no gain
   never on the accumulator loop         60 ps, found nothing to gain on purpose within 11 ps; tile worst
                                         stage group +26.2 ps against +30.0 ps.
   Clock gate enables beside their       Clock gate enable groups after the tree: tile +31.6 ps, top       dropped: not needed
   registers, or cloned                  +23.2 ps (run 021) and +89.3 ps (run 022), with no enable under
                                         the margin.
   The ``cfg_`` paths: input register    Taken in RTL as C1 to C3 of run 022: the receive buffer lands     taken
   beside the east pins; next response   each word straight from the pins, ``cfg_tx_ready`` selects
   word staged so that ``cfg_tx_ready``  between precomputed next values, and ready is decoded from the
   drives only a load select             words held. The ``cfg_`` input and ``cfg_tx_ready`` groups went
                                         from +15.2 and +18.7 ps to +37.5 and +43.8 ps after the tree.
                                         The remaining limit is hold at shift FF against setup at SS on
                                         the same paths, which the ECO's smaller hold steps settle.
   ====================================  ================================================================  ======================

The accumulator loop (edge 5 to 6) fits one period by itself: its group is
+30 ps or more after the tree in run 021, with no skew on it.
