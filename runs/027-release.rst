..
   ----------------------------------------------------------------------
   027-release.rst: release 1.3 sign-off from a clean checkout
   ----------------------------------------------------------------------

======================================
Run 027: Release 1.3 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit ``ccb6fe4`` with 10 jobs for the sign-off command and 8 threads for
the flow, in 64 minutes. It rebuilt both levels from the RTL at 0.800 ns,
signed off the tile and then the array with the locked limits, the
outline goals and the energy goals, and ran every check of the project's
own. With ``--record`` the command writes its figures to runs/signoff.csv
instead of comparing them, so its ``record`` check is not applicable in
this run. The tables and pictures that the run wrote into doc/ were
committed from that checkout.

Run 024 released 1.3 from commit ``955c396`` with flat hold at shift FF
at 9.8 ps, 0.2 ps under the 10 ps margin. This run replaces it: the
timing ECO's input-port pass now prices a higher-Vt driver at 4.5 times
its hold gain and runs again in a last shift session at the top (run
026), and flat hold at shift FF is 11.8 ps.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna, faults,
                record
   figures ffe_lane: power_mw=8.1477 setup_slack_ns=0.039515 hold_slack_ns=0.011988
   figures ffe_array: power_mw=71.185 setup_slack_ns=0.020189 hold_slack_ns=0.014027
   power_breakdown: tile 8.148 mW, top cells 6.003 mW (goal 6.37 mW met),
                    each equal to sign-off's
   timing_breakdown: worst after the tree +26.5 ps (tile), +22.5 ps (top)
   tile_budgets: 744 tile pins, least margin +8.2 ps
   check-handoff-sdc: 12 passed, 0 failed
   cfg-proof: the receive buffer and the decoder equal release 1.2 from reset
   flat_timing: func SS setup 30.6 ps, hold 26.9 ps, PASS
   flat_timing: func FF hold 12.0 ps, PASS
   flat_timing: shift SS setup 787.0 ps, hold 18.7 ps, PASS
   flat_timing: shift FF hold 11.8 ps, PASS
   flat_timing at 0.941 ns: func SS setup 171.6 ps, hold 26.9 ps; shift SS
                setup 928.0 ps, hold 18.7 ps, PASS
   flat_ir: VDD 1.987%, VSS 1.956% at 1.25 times the power (88.982 mW),
            limit 3.00%, PASS
   move_cost: 3.39, 3.97 and 4.17 ps per um (15.7, 30.3, 45.5 um moved)
   signoff: 30 passed, 0 failed

1 Changes since release 1.2
===========================

``core_clk`` runs at 0.800 ns (specification, section 11). The tile's
repair aims at 20 ps of setup slack and the top's tree takes the tile's
measured insertion (run 021); the receive buffer and the decoder take
logic off the ``cfg_`` input paths, the timing ECO repairs the top's setup
first and guarded hold endpoints in smaller steps, and the tile's
read-data budget is 550 ps (run 022); the ECO prices a higher-Vt driver at
4.5 times its hold gain and ends at the top with a second shift FF session
(run 026). ``METAL_REV`` reads 0x0300. The outline, pins, grid, spares,
ECO stages, locked limits but the period, and margins are those of
release 1.2, and the locked bench and models are unchanged; no bench item
is pending.

The tile is the same as in run 024 in every figure below. At the top, the
last ECO session moved two decoder drivers from SLVT to LVT and added one
SLVT buffer, so it has one cell more, one SLVT cell fewer and one hold
buffer more than in run 024.

2 Comparison
============

.. table:: Release 1.2 against release 1.3

   ==============================================  ========================  ============================
   Figure                                          1.2 (run 018, 0.941 ns)   1.3 (run 027, 0.800 ns)
   ==============================================  ========================  ============================
   workload power at TT, tile                      6.600 mW                  8.148 mW
   workload power at TT, top cells                 4.923 mW                  6.003 mW
   workload power at TT, array                     57.723 mW                 71.185 mW
   energy a cycle at TT, tile / array              6.21 / 54.3 pJ            6.52 / 56.9 pJ
   power at 0.941 ns, tile / array                 6.600 / 57.723 mW         6.932 / 60.560 mW (scaled)
   array at SS / FF (layout tool, same activity)   47.66 / 75.30 mW          59.66 / 93.02 mW
   tile at SS / FF                                 5.46 / 8.62 mW            6.85 / 10.66 mW
   cells at synthesis, tile / top                  13,267 / 9,531            14,044 / 9,789
   placed cells, tile / top                        14,749 / 15,494           15,894 / 15,505
   cell area, tile / top                           2,167.0 / 2,232.1 um2     2,265.0 / 2,232.4 um2
   tile core area                                  3,879.9 um2               4,022.5 um2
   utilization at placement start, tile, with /    54.4% / 53.1%             54.5% / 53.3%
   without spares
   setup at SS, tile / array                       +33.3 / +65.3 ps          +39.5 / +20.2 ps
   hold at FF, tile / array                        +12.9 / +10.5 ps          +12.0 / +14.0 ps
   flat setup at SS, func / shift                  +33.0 / +934.3 ps         +30.6 / +787.0 ps
   flat hold at FF, func / shift                   +12.9 / +12.9 ps          +12.0 / +11.8 ps
   flat at 0.941 ns, setup / hold, func            --                        +171.6 / +26.9 ps
   SLVT share of logic cells, tile / top           16.8% / 5.1%              24.1% / 7.5%
   hold buffers, tile / top                        517 / 914                 703 / 848
   static drop at workload, tile / top             0.313% / 0.929%           0.341% / 1.169%
   flat static drop at 1.25 x power, VSS / VDD     1.619% / 1.595%           1.956% / 1.987%
   wire length, tile / top                         66,110 / 147,987 um       67,067 / 135,097 um
   top chains 16 / 17                              1,446 / 1,447 flops       1,456 / 1,456 flops
   move cost a micron, tile                        about 5.2 ps (run 014)    3.4 to 4.2 ps
   ==============================================  ========================  ============================

The power at SS and FF is the layout tool's on the same activity and on
sign-off's extraction of that corner (integration notes, section 4). The
0.941 ns power of release 1.3 scales sign-off's internal and switching
power by 0.800/0.941 and keeps its leakage. The SLVT share counts the
placed cells without fill, decap and taps in each final DEF (1,170 of
15,505 at the top), and hold buffers are the cells named ``hold*`` or
``eco_hold*`` there. The release 1.2 column repeats that of run 024's
record, which took run 018's figures, worked out the energy a cycle from
them, and added release 1.2's tile core as run 020 measured it (231 rows
of 1,152 sites), release 1.2's chain lengths and the move cost of run 014.

3 Slack by path group
=====================

Release 1.2 was not broken down at its own period. Its flow at 0.800 ns,
with only the period changed, is run 020; the release's tables are
``doc/tables/timing_breakdown_027_*.rst``, both at SS after the tree with
propagated clocks. They equal run 024's, since run 026 changed only the
ECO after routing.

.. table:: Worst setup slack by group after the tree, ps

   ==================================================  ==========  ==========
   Group                                               Run 020     Run 027
   ==================================================  ==========  ==========
   edge 0 to 1: broadcast and multipliers              +2.8        +34.7
   edge 1 to 2: carry-save pair                        +6.0        +26.5
   edge 2 to 3: y and decision                         +14.8       +47.2
   edge 3 to 4: error                                  +10.1       +45.9
   edge 4 to 5: gradient                               +3.0        +29.1
   edge 5 to 6: accumulator loop                       +13.2       +37.8
   tile clock gate enables                             +23.4       +32.9
   top ``cfg_`` inputs into the receive buffer         +11.3       +62.0
   top ``cfg_tx_ready`` into the output load enable    +8.2        +41.3
   top ``cfg_`` outputs                                +83.2       +22.5
   top clock gate enables                              +41.0       +65.5
   ==================================================  ==========  ==========

The ``cfg_`` outputs lost 60.7 ps: ``cfg_rx_ready`` is now decoded from
the buffer's registers (run 022, C3). The top's other groups at release
are in ``doc/tables/timing_breakdown_027_ffe_array.rst``.

4 Held items
============

* Margins: setup at SS +39.5 ps (tile) and +20.2 ps (array) in sign-off,
  +30.6 ps flat; hold at FF +12.0 ps (tile), +14.0 ps (array), +12.0 ps
  flat in func and +11.8 ps flat in shift, on ``cfg_tx_ready`` into
  ``cfg_tx_data[1]``.
* SLVT 24.1% (tile) and 7.5% (top), within 28%.
* Static drop 0.341% (tile) and 1.169% (top) at the workload's power, and
  1.987% flat at 1.25 times it, within 0.5%, 1.9% and 3%.
* Scan shift at 100 MHz on every chain (``make scan-shift-ffe_lane
  scan-shift-ffe_array``), with the chain lengths and inversions stated in
  the specification, section 4.
* Port budgets of the top unchanged; the tile's checked against the routed
  top with 8.2 ps to spare at least (``make tile-budgets``).
* ECO readiness: spares 392 (tile) and 168 (top), ``METAL_REV`` 0x0300,
  both ECO stages; move cost 3.4 to 4.2 ps a micron; the rehearsal is run
  028.
* The slower grade: the hand-off SDC written for 0.800 ns (12 of 12 cases
  within 3 ps of sign-off), and the flat design timed at 0.941 ns in both
  modes.
