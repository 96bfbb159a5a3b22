..
   ----------------------------------------------------------------------
   037-release.rst: release 1.6 sign-off of both grades
   ----------------------------------------------------------------------

======================================
Run 037: Release 1.6 Sign-off
======================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10 THREADS=8`` ran
from a clean checkout of commit ``134c514`` in 97 minutes, with nothing
else on the machine until the tile and the array were signed off in the
5.0 GBd configurations. It rebuilt both levels from the RTL, signed off
the tile and then the array in both grades, built release 1.5's commit
``9b66c0b`` beside them at the same thread count to compare what the new
base layers keep, and ran every check of the project's own. With
``--record`` the command writes its figures to runs/signoff.csv instead of
comparing them, so its ``record`` check is not applicable. The tables and
pictures that the run wrote into doc/ were committed from that checkout.

An earlier start of this run on the same commit was lost with the build
cache of the machine before its own steps ended, and this run was started
again from a new clone. The metal-only rehearsal (run 038) ran in the same
checkout after this run.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array: 30 passed; not applicable: frozen, antenna, faults,
                record
   SIGNOFF PASS ffe_lane_4g25: 27 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffe_array_4g25: 30 passed; not applicable: frozen, antenna,
                faults, record
   figures ffe_lane: power_mw=8.0085 setup_slack_ns=0.0367 hold_slack_ns=0.014013
   figures ffe_array: power_mw=69.882 top_cells_mw=5.8141 setup_slack_ns=0.023047
                      hold_slack_ns=0.014038
   figures ffe_lane_4g25: power_mw=6.8059 setup_slack_ns=0.1777 hold_slack_ns=0.014013
   figures ffe_array_4g25: power_mw=59.387 top_cells_mw=4.9398 setup_slack_ns=0.16405
                           hold_slack_ns=0.014038
   PASS the top cells draw 5.814 mW, within the goal of 6.003 mW
   PASS the top cells draw 4.940 mW, within the goal of 5.101 mW
   flat_timing: func SS setup 26.7 ps, hold 29.8 ps, PASS
   flat_timing: shift FF hold 14.0 ps, PASS
   flat_timing at 0.941 ns: func SS setup 167.7 ps, hold 29.8 ps, PASS
   flat_ir: VDD 2.007%, VSS 1.943% at 1.25 times the power (87.353 mW), PASS
   flat_ir at 0.941 ns: VDD 1.705%, VSS 1.651% (74.234 mW), PASS
   check-handoff-sdc: 24 passed, 0 failed
   scan_capture_tb: seed 1, 19352 flops, 7080 changed (36.6%), 0 differ, 0 unknown
   scan_capture_tb: seed 2, 19352 flops, 7134 changed (36.9%), 0 differ, 0 unknown
   scan_capture_tb: seed 3, 19352 flops, 6397 changed (33.1%), 0 differ, 0 unknown
   hold_targets: ffe_lane 224 hold buffers, within the target of 250
   hold_targets: ffe_lane 79 hold buffers on scan links, within the target of 144
   hold_targets: ffe_array 47 hold buffers on scan links, within the target of 180
   check_tile: SLVT 3805 of 15336 cells, share 0.248
   check_array: SLVT 787 of 14058 cells, share 0.056
   signoff: 52 passed, 0 failed

1 What the release keeps
========================

``make kept-layout`` built commit ``9b66c0b`` in a clone at 8 threads (391
s) and compared each level's final DEF with this build's, and the tile's
final DEF and netlist byte for byte. Every comparison was equal, and
``make kept-layout-bad`` caught all 14 of its changed copies.

.. code-block:: text

   kept-layout ffe_lane  outline    equal     238  differ      0
   kept-layout ffe_lane  pins       equal     101  differ      0
   kept-layout ffe_lane  grid wires equal    3364  differ      0
   kept-layout ffe_lane  grid vias  equal    9164  differ      0
   kept-layout ffe_lane  spares     equal     392  differ      0
   kept-layout ffe_array outline    equal     401  differ      0
   kept-layout ffe_array pins       equal     323  differ      0
   kept-layout ffe_array grid wires equal   13528  differ      0
   kept-layout ffe_array grid vias  equal   41810  differ      0
   kept-layout ffe_array spares     equal     168  differ      0
   kept-layout: build/ffe_lane/final.def equals the reference's (7671addb3384)
   kept-layout: build/ffe_lane/final.v equals the reference's (251402d60c6c)
   kept-layout-bad: 14 of 14 changed inputs fail

2 Before and after
==================

The tables compare release 1.6 with releases 1.4 (run 030) and 1.5 (run
033), each signed off from a clean checkout at 8 threads. Power comes from
``make power-breakdown`` (release 1.5's from run 035), hold buffers and
links from ``make hold-cause`` and ``make hold-cause-ffe_array`` at FF,
slacks from the sign-off reports (setup includes the output and recovery
checks, hold the output checks). The tile of release 1.6 is byte-equal to
release 1.5's, so its figures are release 1.5's.

.. table:: Top cells' power by group at TT in mW, 0.800 / 0.941 ns

   ===================  ==============  ==============  ==============
   Group                Release 1.4     Release 1.5     Release 1.6
   ===================  ==============  ==============  ==============
   registers            3.052 / 2.592   3.125 / 2.655   2.963 / 2.516
   clock tree buffers   1.700 / 1.444   1.706 / 1.449   1.648 / 1.400
   combinational        1.143 / 0.973   1.106 / 0.941   1.118 / 0.951
   hold buffers         0.041 / 0.035   0.015 / 0.013   0.017 / 0.015
   clock gates          0.031 / 0.026   0.031 / 0.026   0.032 / 0.027
   spares               0.037 / 0.031   0.037 / 0.031   0.037 / 0.031
   top cells            6.003 / 5.101   6.020 / 5.115   5.814 / 4.940
   ===================  ==============  ==============  ==============

.. table:: Top cells' power by unit at TT in mW, 0.800 / 0.941 ns

   ==========================  ==============  ==============  ==============
   Unit                        Release 1.4     Release 1.5     Release 1.6
   ==========================  ==============  ==============  ==============
   receive buffer and decoder  0.438 / 0.372   0.443 / 0.376   0.284 / 0.241
   supervisor                  0.824 / 0.700   0.847 / 0.720   0.839 / 0.712
   statistics                  0.976 / 0.829   0.990 / 0.842   0.987 / 0.838
   lane spine                  0.505 / 0.429   0.546 / 0.464   0.548 / 0.465
   aligner                     0.799 / 0.679   0.797 / 0.677   0.800 / 0.679
   sample band buffers         0.162 / 0.138   0.157 / 0.134   0.157 / 0.134
   port buffers                0.029 / 0.024   0.027 / 0.023   0.028 / 0.024
   clock trunk                 0.466 / 0.396   0.458 / 0.389   0.456 / 0.387
   clock tree                  1.234 / 1.048   1.248 / 1.060   1.192 / 1.012
   reset and top-level logic   0.021 / 0.018   0.023 / 0.020   0.019 / 0.016
   register bank               0.001 / 0.001   0.001 / 0.001   0.001 / 0.001
   spares                      0.037 / 0.031   0.037 / 0.031   0.037 / 0.031
   hold buffers                0.041 / 0.035   0.015 / 0.013   0.017 / 0.015
   repair cells                0.471 / 0.401   0.430 / 0.366   0.451 / 0.384
   ==========================  ==============  ==============  ==============

.. table:: Power of the levels at TT in mW, 0.800 / 0.941 ns

   ================  ==================  ==================  ==================
   Level             Release 1.4         Release 1.5         Release 1.6
   ================  ==================  ==================  ==================
   tile              8.148 / 6.924       8.009 / 6.806       8.009 / 6.806
   array             71.185 / 60.496     70.088 / 59.562     69.882 / 59.387
   packet buffer     0.186 / 0.158       0.186 / 0.158       0.040 / 0.034
   ================  ==================  ==================  ==================

The packet buffer's gate saves 0.146 and 0.124 mW, against the 0.145 and
0.123 mW expected before the run (run 036, specification 14.3).

.. table:: Hold buffers by cause at FF

   ==============================  ===========  ===========  ===========
   Cause                           Release 1.4  Release 1.5  Release 1.6
   ==============================  ===========  ===========  ===========
   tile, all                       703          224          224
   tile, on scan links             579          79           79
   top, scan link, gate to other   322          14           13
   gate
   top, scan link, free to gated   179          2            1
   top, scan link, gated to free   169          0            0
   top, scan link, free to free    45           28           30
   top, input port to free         78           100          113
   top, scan input port            5            12           8
   top, data, tile to free or      24           4            23
   gated
   top, data, free to tile         0            0            28
   top, data, between top          18           56           68
   registers
   top, on several kinds of path   8            3            9
   top, all                        848          219          293
   ==============================  ===========  ===========  ===========

The top's 293 split as 194 from the repair after the tree and on the
global routes and 99 from the timing ECO (release 1.5: 189 and 30). The
28 buffers from free registers to tile pins hold ``rst_n`` and
``adapt_*`` to their budgets at FF. The top's links within one gate grew
from 1,600 to 1,728 with the packet buffer's group, and its 40 links
between gates split 31 and 9 over chains 16 and 17 (34 and 6). The top's
scan links hold 19,241 um of routed wire (release 1.5: 19,616 um).

.. table:: Sign-off slacks in ps by level, mode and corner, 5.0 GBd grade, setup / hold

   ===================  ================  ================  ================
   Level, mode, corner  Release 1.4       Release 1.5       Release 1.6
   ===================  ================  ================  ================
   tile, func, SS       +39.5 / +26.9     +36.7 / +17.2     +36.7 / +17.2
   tile, func, TT       +124.9 / +20.6    +122.0 / +17.4    +122.0 / +17.4
   tile, func, FF       +155.1 / +12.0    +149.7 / +14.0    +149.7 / +14.0
   tile, shift, SS      +9,239.5 / +26.9  +9,236.7 / +17.2  +9,236.7 / +17.2
   tile, shift, FF      +9,355.1 / +12.0  +9,349.7 / +14.0  +9,349.7 / +14.0
   array, func, SS      +20.2 / +27.9     +21.5 / +31.5     +23.0 / +34.1
   array, func, TT      +113.0 / +19.9    +115.2 / +20.7    +112.8 / +21.7
   array, func, FF      +158.4 / +14.0    +162.9 / +14.2    +160.0 / +14.0
   array, shift, SS     +787.1 / +27.9    +797.0 / +27.5    +793.1 / +30.7
   array, shift, FF     +791.7 / +14.0    +795.9 / +14.2    +794.0 / +14.0
   ===================  ================  ================  ================

In the 4.25 GBd grade the setup is 141 ps larger wherever ``core_clk``
times it (release 1.6: tile +177.7 ps, array +164.1 ps at func SS, array
shift SS +934.1 ps) and the hold is the same.

.. table:: Least margin of each tile input group over its minimum budget, ps

   ============================  ======  ================  ================
   Inputs                        Budget  Release 1.5       Release 1.6
   ============================  ======  ================  ================
   ``adc_data``, ``adc_valid``   -30     +16.0             +24.4 (shift SS)
   ``csr_*``                     17      +14.2             +15.3 (func FF)
   ``adapt_*``                   35      +8.9              +14.7 (func FF)
   ``rst_n``                     38      -1.1, failed      +16.2 (func FF)
   ``scan_in``                   -25     --                +23.7 (shift SS)
   samples, maximum side         410     +6.6 (at 400)     +12.4 (func SS)
   ============================  ======  ================  ================

Release 1.5's figures come from its run's timing files (run 033 wrote no
table), and its ``scan_in`` margin was not read. The whole table of
release 1.6 is ``doc/tables/tile_budgets_037.rst``.

.. table:: Flat timing of the array, ps

   ======================  =================  =================  =================
   Case                    Release 1.4        Release 1.5        Release 1.6
   ======================  =================  =================  =================
   setup at SS, func       +30.6 / +171.6     +32.5 / +173.5     +26.7 / +167.7
   (0.800 / 0.941 ns)
   setup at SS, shift      -- / +928.0        +797.1 / +938.1    +792.9 / +933.9
   (0.800 / 0.941 ns)
   hold at SS, func/shift  +26.9 / +18.7      +30.2 / +16.4      +29.8 / +15.1
   hold at FF, shift       +11.8              +14.0              +14.0
   ======================  =================  =================  =================

Release 1.4's figures are those that run 030's record gives; it gives no
shift setup at 0.800 ns. Flat hold at func FF is 14.0 ps in releases 1.5
and 1.6.

3 Not met or not run
====================

Nothing failed. The tile budgets are checked at 0.800 ns only. The capture
simulation runs without cell delays. The clock tree's part of the saving
behind the new gate is not separated from the tree's other changes.
