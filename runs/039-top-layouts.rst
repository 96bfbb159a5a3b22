..
   ----------------------------------------------------------------------
   039-top-layouts.rst: the top's layouts of release 1.7, trials
   ----------------------------------------------------------------------

====================================
Run 039: Top Layouts of Release 1.7
====================================

The receive buffer's repair (commit ``998baad``) changes the top's
netlist, so the top was laid out again. Every build ran at 8 threads in
one checkout, over release 1.6's tile, whose final DEF and netlist stayed
byte-equal to the release's (hashes ``7671addb3384`` and
``251402d60c6c``). The table gives the top's timing ECO and final figures
of each build.

.. table:: Top builds

   =====  ================================  ====================================  ==============================
   Build  Change                            Timing ECO                            Result
   =====  ================================  ====================================  ==============================
   A      ready repair, ``METAL_REV``       every check passed                    setup +31.7 ps, hold +15.0 ps
          still 0x0500                                                            (final, extracted); not a
                                                                                  release, since new base layers
                                                                                  raise the revision
   B      ``METAL_REV`` 0x0600              setup at SS +21.1 ps, hold at shift   failed
                                            FF 9.0 ps on ``cfg_tx_data[8]`` D,
                                            18 misses, all guarded
   C      B with a BUFx8 port buffer on     setup at SS 16.1 ps on ``index[2]``,  failed, not kept
          ``cfg_tx_ready``                  hold at shift FF 8.6 ps
   D      B with LVT hold padding after     every check passed: setup at SS       setup +24.5 ps, hold +12.3 ps
          the tree and on global routes     +22.2 ps, hold at FF 11.7 ps on one   (final, extracted); the
                                            held endpoint                         release's layout
   =====  ================================  ====================================  ==============================

Build B changed only two tie connections of ``METAL_REV`` against build A,
and its placement, tree and repairs came out differently. Its shift-FF
hold path to ``u_decoder.cfg_tx_data[8]`` ran from ``cfg_tx_ready``
through two BUFx2 on the port net, the BUFx4 port buffer (17 loads) and
one BUFx2 before the AO32 that selects the next word, with about 40 ps of
hold delay at FF, put in by the repairs after the tree and on the global
routes as RVT buffers. Its capture clock arrived 50 ps after the
reference register of the port budgets at FF (derates included). With
24.8 ps of setup at SS left and 14 ps of hold needed from 9.0 ps, the
ECO's guard (two fast buffers at 2.2 times their gain) refused every
step.

Build C tried a stronger port buffer, since the loaded BUFx4 took 22 ps
at FF and 62 to 66 ps at SS. The repair then padded the faster paths
again, and both setup and hold ended worse.

Build D kept RVT buffers out of those two repairs (``set_dont_use`` on
``BUFx*_ASAP7_75t_R`` around ``repair_timing -hold``), so their padding
costs 2.0 to 2.2 ps of setup a ps of hold in place of 2.1 to 2.5 (run
036). Its ECO check: setup at SS 22.17 ps, hold at FF 11.74 ps (func and
shift, one held endpoint), hold at SS 32.54 ps (func) and 11.22 ps (shift,
68 held endpoints). It is commit ``6a85e41``'s layout, which the release
run (run 040) built again from a clean checkout.

Before the release run, the tile's sign-off on the sustained window in
this checkout failed only its drop (0.568% against 0.5%, 11.971 mW), and
the power and drop checks of the top on build D passed (102.77 mW,
1.629% against 1.9%); the flat drop at 1.25 times that power was 2.904%
(VDD) against 3%. The tile's drop went onto signoff/pending as a miss
(commit ``ef0e022``) before the release run started its sign-offs.
