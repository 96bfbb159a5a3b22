..
   ----------------------------------------------------------------------
   018-release.rst: release 1.2 sign-off from a clean checkout
   ----------------------------------------------------------------------

======================================
Run 018: Release 1.2 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit ``813eba5`` with 10 jobs for the sign-off command, in 33
minutes. It rebuilt both levels from the RTL, signed off the tile and then
the array with the locked limits, the outline goals and this release's
power goals, and ran every check of the project's own. With ``--record`` the
command writes its figures to runs/signoff.csv instead of comparing them,
so its ``record`` check is not applicable in this run. The figures that it
wrote, and the tables and pictures that the run wrote into doc/, came out
equal to the committed ones, which the same flow had written from the
build of run 017, and the checkout stayed clean.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record                    (543 s)
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna, faults,
                record                                             (897 s)
   figures ffe_lane: power_mw=6.6001 setup_slack_ns=0.033262 hold_slack_ns=0.012876
   figures ffe_array: power_mw=57.723 setup_slack_ns=0.065285 hold_slack_ns=0.010537
   power_breakdown: tile 6.600 mW, top cells 4.923 mW, each equal to sign-off's
   check-handoff-sdc: 12 passed, 0 failed
   flat_timing: func SS setup 33.0 ps, hold 29.2 ps, PASS
   flat_timing: func FF hold 12.9 ps, PASS
   flat_timing: shift SS setup 934.3 ps, hold 29.2 ps, PASS
   flat_timing: shift FF hold 12.9 ps, PASS
   flat_ir: VDD 1.595%, VSS 1.619% at 1.25 times the power (72.154 mW), limit 3.00%, PASS
   move_cost: 3 gates moved 14.7 um in all, path 33.03 -> 0.06 ps, 2.24 ps per um
   signoff: 23 passed, 0 failed

1 Changes since release 1.1
===========================

Registers whose content can't change in a cycle no longer take its clock
edge (run 017; specification, sections 4 and 10). ``METAL_REV`` reads
0x0200. The outline, pins, grid, floorplan rules, spares, ECO stages,
locked limits and margins are those of release 1.1, and the locked bench
and models are unchanged; no bench item is pending.

2 Comparison
============

.. table:: Release 1.1 against release 1.2

   ==========================================  ====================  ====================
   Figure                                      1.1 (run 014)         1.2 (run 018)
   ==========================================  ====================  ====================
   workload power at TT, tile                  8.193 mW              6.600 mW
   workload power at TT, top cells             6.902 mW              4.923 mW
   workload power at TT, array                 72.445 mW             57.723 mW
   array at SS / FF (layout tool, same         58.35 / 94.51 mW      47.66 / 75.30 mW
   activity)
   tile at SS / FF                             6.60 / 10.70 mW       5.46 / 8.62 mW
   cells at synthesis, tile / top              12,749 / 9,932        13,267 / 9,531
   placed cells, tile / top                    13,842 / 15,356       14,749 / 15,494
   cells in all, array                         111,864               115,607
   cell area, tile / top                       2,101.0 / 2,186.6     2,167.0 / 2,232.1
                                               um2                   um2
   utilization at placement start, tile,       54.4% / 53.1%         54.4% / 53.1%
   with / without spares
   setup at SS, tile / array                   +26.4 / +70.4 ps      +33.3 / +65.3 ps
   hold at FF, tile / array                    +13.9 / +14.1 ps      +12.9 / +10.5 ps
   flat setup at SS, func / shift              +25.7 / +930.1 ps     +33.0 / +934.3 ps
   flat hold at FF, func / shift               +14.0 / +14.0 ps      +12.9 / +12.9 ps
   SLVT share of logic cells, tile / top       7.6% / 5.2%           16.8% / 5.1%
   hold buffers, tile / top                    236 / 873             517 / 914
   static drop at workload, tile / top         0.333% / 1.19%        0.313% / 0.929%
   flat static drop at 1.25 x power,           2.066% / 2.017%       1.619% / 1.595%
   VSS / VDD
   wire length, tile / top                     59,354 / 129,747 um   66,110 / 147,987 um
   ==========================================  ====================  ====================

The power at SS and FF is the layout tool's on the same activity and on
sign-off's extraction of that corner (integration notes, section 4). The
SLVT share counts the placed cells without fill, decap and taps in each
final DEF. The tile's gated branches reach their registers later than the
free ones, so its hold repair took 281 more buffers and more SLVT cells on
the paths into them; the top's wire grew with the spine's new gates and
their comparators.

3 Power by group and unit
=========================

.. table:: Power at TT by group, mW

   ====================  =============  =============  =============  =============
   Group                 Tile 1.1       Tile 1.2       Top 1.1        Top 1.2
   ====================  =============  =============  =============  =============
   clock tree buffers    1.132          1.028          1.974          1.401
   clock gates           0.002          0.035          0.017          0.027
   registers             3.490          2.562          3.988          2.545
   combinational         3.456          2.817          0.845          0.895
   hold buffers          0.040          0.086          0.047          0.023
   spares                0.072          0.072          0.031          0.031
   leakage, all groups   0.010          0.020          0.012          0.013
   total                 8.193          6.600          6.902          4.923
   ====================  =============  =============  =============  =============

.. table:: Tile power at TT by unit, mW

   ==========================  ======  ======
   Unit                        1.1     1.2
   ==========================  ======  ======
   input register and history  0.269   0.261
   coefficient copies          0.582   0.347
   product registers           1.325   1.013
   multipliers                 1.392   1.214
   adder trees                 0.927   0.733
   slicers                     0.220   0.162
   gradient                    0.899   0.653
   accumulators                0.785   0.613
   register bank               0.054   0.011
   lane-level logic            0.190   0.145
   clock tree                  1.132   1.028
   spares                      0.072   0.072
   hold buffers                0.040   0.086
   repair cells                0.284   0.242
   port buffers                0.022   0.019
   ==========================  ======  ======

.. table:: Top cells' power at TT by unit, mW

   ==========================  ======  ======
   Unit                        1.1     1.2
   ==========================  ======  ======
   receive buffer and decoder  0.327   0.332
   register bank               0.001   0.001
   supervisor                  0.693   0.681
   statistics                  1.878   0.814
   lane spine                  0.795   0.433
   aligner                     0.679   0.680
   sample band buffers         0.117   0.115
   port buffers                0.024   0.024
   clock trunk                 0.290   0.364
   clock tree                  1.684   1.036
   reset and top-level logic   0.017   0.017
   spares                      0.031   0.031
   hold buffers                0.047   0.023
   repair cells                0.320   0.372
   ==========================  ======  ======

The whole tables, with every register group and its share of changed
cycles, are doc/tables/power_breakdown_016_*.rst and
doc/tables/power_breakdown_018_*.rst.

4 Release bars
==============

``signoff run --release`` ran afterwards on the same build, one level at a
time with folders of their own (``--out``), and without ``--record``, so
its ``record`` check compared the figures with runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults                            (304 s)
   SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna, faults
                                                                   (614 s)

Its mutation runs drew other mutants than run 018's: the tile caught 28 of
30 (93.3%) and 19 of 20 in control logic, the array 29 of 30 and 20 of 20.
The survivors are 16 and 22 of the tile (the reset term of one tap's copy
register and of one tap's copy gate), 25 of the array (one bit of a copy's
reset value) and 91 of the tile (``load_in`` reset to 1, equivalent as in
release 1.1). No port shows the first three, since the copies take the
reset coefficient one edge later from the accumulator; the gate checkers
of ``make bench`` fail all three in scratch copies of the RTL, at the
first reset edge (``coefficient copies is 00000000, 40404040 expected``
for 16). Sign-off's own benches, which are the locked ones, don't run the
checkers.
