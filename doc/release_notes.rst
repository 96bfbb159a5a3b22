..
   ----------------------------------------------------------------------
   release_notes.rst: releases of the equalizer array
   ----------------------------------------------------------------------

=======================
KOFU-FFE Release Notes
=======================

KOFU-FFE is released as one commit of this repository. A release is
rebuilt from a clean checkout of that commit by ``make signoff``, which
signs off every level and runs the project's own checks, and its figures
are recorded in runs/ (runs/README.rst holds the run table).

1 Release 1.0
=============

The figures in this section are history, measured on release 1.0's layouts
by run 013.

Release 1.0 is commit ``83a252a``. Runs 001 to 012 built and judged it, and
run 013 signed it off from a clean checkout.

Release 1.0 is the first signed-off layout, for 4.25 GBd lanes at a core
clock of 1.0625 GHz (0.941 ns). Trial synthesis set ``TAPS`` to 12, the
largest tap count allowed (run 001). The tile is 64.8 um square, with the
sample pins on the south edge and the other pins in the middle of the north
edge. The array places eight tiles in two rows about a 54 um spine in a die
of 305.28 x 194.4 um, with the PLL keep-out, the sample port bands, the M8
and M9 mesh and the bump map that every later release keeps. The tile's
data-flow placement guides were tried and left off (run 002).

The main figures of release 1.0 are given below.

.. table:: Release 1.0 (run 013)

   =========================================  ======================================
   Figure                                     Value
   =========================================  ======================================
   sign-off, tile / array                     SIGNOFF PASS, 28 and 31 checks
   cells at synthesis, tile / top             12,749 / 9,901
   placed cells, tile / top                   13,364 / 15,320
   tile core, utilization at placement start  3,680.7 um2, 54.5%
   setup at SS, tile / array                  +24.7 / +98.3 ps
   hold at FF, tile / array                   +10.1 / +5.0 ps
   flat setup at SS, func                     +23.8 ps
   flat hold at FF, func / shift              +7.8 / +3.6 ps
   workload power at TT, tile / array         7.93 / 70.36 mW
   static drop at the workload, tile / top    0.333% / 1.22%
   flat static drop at 1.25 times the power   2.007% (VSS)
   hand-off SDC against sign-off              12 of 12 cases within 0.3 ps
   =========================================  ======================================

Hold at FF was thin at the top and flat at shift FF, which release 1.1's
timing ECO raised. A clean checkout of the commit still builds with
``make`` in 4.5 minutes at 8 threads on the project's machine.

2 Release 1.1
=============

The figures in this section are history, measured on release 1.1's layouts
by runs 014 and 015.

Release 1.1 is commit ``458c034``. Run 014 signed it off from a clean
checkout, and run 015 rehearsed a metal-only change on its layouts.

Release 1.1 makes the base layers ready for changes of the metal layers
alone and keeps the function, outline, pins and grid of release 1.0.

* Spare cells in 28 clusters of 14 cells in the tile and 12 at the top,
  placed and fixed before global placement. The tile's core is sized from
  the scan netlist plus the spares, so utilization at placement start stays
  at 54%, and it grew to 228 rows of 1,136 sites inside the same die.
* ``METAL_REV`` at top address 0x05, read-only, 0x0100, each bit on a pair
  of tie cells that a metal-only change can swap.
* A timing ECO stage after routing, asked for in both base flows, which
  repairs hold at FF in both modes to 14 ps on sign-off's extraction.
* A metal-only functional ECO stage, built as a variant of the release and
  signed off with ``[frozen]`` against the base layout.
* The tile's Liberty views are timed on the hand-off SPEF, and the rule on
  when a write to ``LEVEL`` or ``ERR_THRESH`` takes effect is tested at the
  tile's ports (``test=write_timing``).

The main figures of release 1.1 are given below.

.. table:: Release 1.1 (runs 014 and 015)

   =========================================  ======================================
   Figure                                     Value
   =========================================  ======================================
   sign-off, tile / array                     SIGNOFF PASS, 28 and 31 checks
   cells at synthesis, tile / top             12,749 / 9,932
   placed cells, tile / top                   13,842 / 15,356
   spare cells, tile / top                    392 / 168
   tile core, utilization at placement start  3,776.3 um2, 54.4% (53.1% without
                                              the spares)
   setup at SS, tile / array                  +26.4 / +70.4 ps
   hold at FF, tile / array                   +13.9 / +14.1 ps
   flat setup at SS, func                     +25.7 ps
   flat hold at FF, func / shift              +14.0 / +14.0 ps      +14.0 / +14.0 ps
   workload power at TT, tile / top cells /   8.193 / 6.902 / 72.445 mW
   array
   static drop at the workload, tile / top    0.333% / 1.19%
   flat static drop at 1.25 times the power   2.066% (VSS)
   worst distance to a spare, tile            11.2 um
   setup cost of a gate move, tile            5.25 ps a micron
   =========================================  ======================================

The rehearsal (run 015) signed off both ECO variants, a sticky saturation
bit in the tile and metal revision 0x01 at the top, and both bad change
lists were caught. A clean checkout of the commit still builds with
``make`` in 7.2 minutes at 8 threads.

3 Release 1.2
=============

The figures in this section are history, measured on release 1.2's layouts
by runs 016 to 019.

Release 1.2 is commit ``813eba5``. Run 016 broke release 1.1's workload
power down, run 017 measured the clock gates chosen from it, run 018
signed the release off from a clean checkout, and run 019 rehearsed a
metal-only change on its layouts.

Release 1.2 lowers the workload power at the same clock and keeps every
port's cycle timing and register value but ``METAL_REV``.

* Clock gates chosen from the breakdown. The tile's input register and
  datapath stages open only on a valid word, each tap's coefficient copies
  on a change, the banks' request and read registers on a change or a
  read, and the top's statistics snapshot, counters and read data and the
  spine's registers likewise (specification, sections 4 and 10).
* A checker for every clock gate, bound into both benches in new files,
  which a gate tied open fails (``make bench-gating-bad``).
* Power goals of 7.37 mW (tile) and 65.20 mW (array) in each level's
  sign-off configuration, and 6.21 mW for the top cells.
* ``METAL_REV`` at 0x0200, given to the locked model by its define. The
  chain lengths and inversions were derived again and did not change.

The main figures of release 1.2 are given below.

.. table:: Release 1.2 (runs 018 and 019)

   =========================================  ======================================
   Figure                                     Value
   =========================================  ======================================
   sign-off, tile / array                     SIGNOFF PASS, 27 and 30 checks
   workload power at TT, tile / top cells /   6.600 / 4.923 / 57.723 mW (array
   array                                      20.3% below release 1.1)
   cells at synthesis, tile / top             13,267 / 9,531
   placed cells, tile / top                   14,749 / 15,494
   tile core, utilization at placement start  3,879.9 um2 (run 020), 54.4%
   setup at SS, tile / array                  +33.3 / +65.3 ps
   hold at FF, tile / array                   +12.9 / +10.5 ps
   flat setup at SS, func / shift             +33.0 / +934.3 ps
   flat hold at FF, func / shift              +12.9 / +12.9 ps
   SLVT share of logic cells, tile / top      16.8% / 5.1%
   hold buffers, tile / top                   517 / 914
   static drop at the workload, tile / top    0.313% / 0.929%
   flat static drop at 1.25 times the power   1.619% (VSS), 1.595% (VDD)
   =========================================  ======================================

The rehearsal (run 019) signed off both ECO variants with ``METAL_REV`` at
0x0201, and all three bad change lists were caught. A clean checkout of
the commit still builds with ``make`` in 8.0 minutes at 8 threads.

4 Release 1.3
=============

The figures in this section are history, measured on release 1.3's layouts
by runs 020 to 028.

Release 1.3 is commit ``ccb6fe4``. Run 020 broke the timing at 0.800 ns
down by path group, runs 021 and 022 measured the changes chosen from it,
run 023 judged the plan's other candidates, and run 026 raised flat hold on
the top's input-port paths. Run 027 signed the release off from a clean
checkout, and run 028 rehearsed a metal-only change on its layouts. An
earlier release commit, ``955c396`` (runs 024 and 025), missed flat hold
at shift FF by 0.2 ps and was replaced by ``ccb6fe4``. The commits that
follow ``ccb6fe4`` add records and documents only.

Release 1.3 is the 5.0 GBd grade, with a core clock of 1.25 GHz (0.800 ns),
and keeps the testbenches, outline, pins, grid, bumps, port budgets in
picoseconds, spares and ECO stages of release 1.2.

* The tile's repair aims at 20 ps of setup slack, and the top's clock tree
  takes the tile's measured insertion (run 021).
* The receive buffer lands each request word straight from the pins, and
  the decoder computes its next word, state and index for both levels of
  ``cfg_tx_ready`` (run 022). ``make cfg-proof`` proves both units equal to
  release 1.2's from reset.
* The timing ECO repairs the top's setup first and gives a guarded hold
  endpoint smaller steps, with a higher-Vt driver priced at 4.5 times its
  hold gain and a last shift FF session at the top (runs 022 and 026).
* The tile's read-data output budget is 550 ps, and ``make tile-budgets``
  checks every tile budget against the routed top.
* Energy goals of 8.54 mW (tile), 74.70 mW (array) and 6.37 mW (top
  cells), 10% above release 1.2's energy a cycle.
* ``METAL_REV`` at 0x0300. The top's chains 16 and 17 hold 1,456 flops
  each and neither inverts.
* The 4.25 GBd grade runs the same layout at 0.941 ns. Release 1.3 timed
  it flat and scaled its power from the 5.0 GBd split, but did not sign it
  off.

The main figures of release 1.3 are given below.

.. table:: Release 1.3 (runs 027 and 028)

   =========================================  ======================================
   Figure                                     Value
   =========================================  ======================================
   sign-off, tile / array                     SIGNOFF PASS, 27 and 30 checks
   workload power at TT, tile / top cells /   8.148 / 6.003 / 71.185 mW
   array
   power at 0.941 ns, tile / array            6.932 / 60.560 mW, scaled from the
                                              0.800 ns split
   cells at synthesis, tile / top             14,044 / 9,789
   placed cells, tile / top                   15,894 / 15,505
   tile core, utilization at placement start  4,022.5 um2, 54.5% (53.3% without
                                              the spares)
   setup at SS, tile / array                  +39.5 / +20.2 ps
   hold at FF, tile / array                   +12.0 / +14.0 ps
   flat setup at SS, func / shift             +30.6 / +787.0 ps
   flat hold at FF, func / shift              +12.0 / +11.8 ps
   flat setup at SS at 0.941 ns, func /       +171.6 / +928.0 ps
   shift
   SLVT share of logic cells, tile / top      24.1% / 7.5%
   hold buffers, tile / top                   703 / 848
   static drop at the workload, tile / top    0.341% / 1.169%
   flat static drop at 1.25 times the power   1.987% (VDD), 1.956% (VSS)
   setup cost of a gate move, tile            3.4 to 4.2 ps a micron
   =========================================  ======================================

The rehearsal (run 028) signed off both ECO variants with ``METAL_REV`` at
0x0301, and all three bad change lists were caught.

5 Release 1.4
=============

The figures in this section are history, measured on release 1.3's layout
by runs 029 to 031.

Release 1.4 is commit ``841e64a``. Run 029 signed off the new grade configurations
first, run 030 signed off all four from a clean checkout, and run 031
rehearsed the metal-only ECO in both grades.

Release 1.4 signs off the 4.25 GBd grade beside the 5.0 GBd grade, on the
layout of release 1.3, which it does not change. ``METAL_REV`` still reads
0x0300. The changes are these:

* Sign-off configurations ``ffe_lane_4g25`` and ``ffe_array_4g25``, each
  with the locked 0.941 ns limits, its own design description and, at the
  top, the tile run of its own grade. Modes, budgets, scan, bench and bump
  settings are shared with the 5.0 GBd configurations through one project
  file a level, and ECO variants carry the grade in their run names.
* The core period is set in constraints/core_clock.sdc alone. Flat
  timing, hand-off SDC, workload power by corner and the power breakdown
  are made for both grades through ``CORE_PERIOD_PS``, and every flat
  timing case fails under the 20 ps setup or 10 ps hold margin.
* ``make same-layout`` builds commit ``ccb6fe4`` and shows each level's
  final DEF and netlist byte-equal and its GDS equal in a layout
  comparison.
* Scan capture is simulated at the top on the final netlists over three
  seeds, and a structural check traces every scan enable and clock gate
  test enable to ``scan_en``.
* ``make hold-cause`` measures which endpoints the tile's hold buffers
  serve and the clock skew there.
* The README is the block's hand-off summary, and the release history is
  in these notes.

The main figures of release 1.4 are given below for both grades.

.. table:: Release 1.4 (runs 030 and 031)

   =========================================  ====================  ====================
   Figure                                     5.0 GBd               4.25 GBd
   =========================================  ====================  ====================
   sign-off, tile / array                     SIGNOFF PASS, 27 and  SIGNOFF PASS, 27 and
                                              30 checks             30 checks
   workload power at TT, tile / top cells /   8.148 / 6.003 /       6.924 / 5.101 /
   array                                      71.185 mW             60.496 mW
   setup at SS, tile / array                  +39.5 / +20.2 ps      +180.5 / +161.2 ps
   hold at FF, tile / array                   +12.0 / +14.0 ps      +12.0 / +14.0 ps
   flat setup at SS, func / shift             +30.6 / +787.0 ps     +171.6 / +928.0 ps
   flat hold at FF, func / shift              +12.0 / +11.8 ps      +12.0 / +11.8 ps
   static drop at the workload, tile / top    0.341% / 1.169%       0.290% / 0.993%
   flat static drop at 1.25 times the power   1.987% (VDD)          1.689% (VDD)
   hand-off SDC cases within 3 ps             12 of 12              12 of 12
   =========================================  ====================  ====================

Both grades share the layout figures of release 1.3 (section 4): 14,044
and 9,789 cells at synthesis, 15,894 and 15,505 placed, 703 and 848 hold
buffers, and 24.1% and 7.5% SLVT cells in the tile and at the top. Scan
capture changed 31.7 to 43.3% of the 19,352 flops with no difference
between the two capture clocks.

The rehearsal (run 031) signed off both ECO variants in both grades, under
run names that carry the grade, with ``METAL_REV`` at 0x0301, and all three
bad change lists were caught.

6 Release 1.5
=============

The figures in this section are those of release 1.5, from its release
run 033 and its rehearsal run 034.

Release 1.5 is commit ``9b66c0b``. Run 032 judged the new scan order and
the tile's hold budgets at the clock tree and the global routes, run 033
signed all four configurations off from a clean checkout, and run 034
rehearsed the metal-only ECO on the new base layers in both grades.

Release 1.5 is a base-layer release that removes most hold buffers at
their cause. ``METAL_REV`` reads 0x0400. The testbenches, models, locked
limits, outline, grid, pins and spare clusters are release 1.4's, which
``make kept-layout`` checks against a build of ``841e64a``. The changes are
these:

* Scan chains are stitched by clock gate at both levels: a chain takes one
  gate's flops one after the other and passes between gates 21 times in
  the whole tile (729 before) and 40 times at the top (713). Every chain
  keeps its length and inversion.
* The tile's inputs hold from the earliest arrival that the routed top
  gives each group, less 10 ps, and ``make tile-budgets`` checks that
  minimum at SS and FF in both modes. The sample inputs' maximum is
  410 ps.
* The tile's timing ECO repairs hold at SS as well as FF, every ECO is
  checked on hold at SS, and nets that a taken-back step left unrouted are
  routed again.
* Clock inverters are kept from repair, and the top's east pins are placed
  from release 1.4's table.
* ``make hold-cause`` classes every scan link of each chain at both levels,
  and ``make hold-targets`` checks the hold buffer targets.
* The power goals are release 1.4's figures in both grades.

The main figures of release 1.5 are given below for both grades.

.. table:: Release 1.5 (runs 033 and 034)

   =========================================  ====================  ====================
   Figure                                     5.0 GBd               4.25 GBd
   =========================================  ====================  ====================
   sign-off, tile / array                     SIGNOFF PASS, 27 and  SIGNOFF PASS, 27 and
                                              30 checks             30 checks
   workload power at TT, tile / top cells /   8.009 / 6.020 /       6.806 / 5.115 /
   array                                      70.088 mW             59.562 mW
   setup at SS, tile / array                  +36.7 / +21.5 ps      +177.7 / +162.5 ps
   hold at FF, tile / array                   +14.0 / +14.2 ps      +14.0 / +14.2 ps
   flat setup at SS, func / shift             +32.5 / +797.1 ps     +173.5 / +938.1 ps
   flat hold at FF, func / shift              +14.0 / +14.0 ps      +14.0 / +14.0 ps
   static drop at the workload, tile / top    0.370% / 1.150%       0.314% / 0.977%
   flat static drop at 1.25 times the power   2.006% (VDD)          1.705% (VDD)
   =========================================  ====================  ====================

Both grades share the layout figures: 224 and 219 hold buffers in the tile
and at the top (703 and 848 in release 1.4), of which 79 and 44 sit on
scan links between flops (579 and 721), 21 and 40 links between two clock
gates (729 and 713), and 15,393 and 14,146 placed cells. The top cells
draw 0.3% more than release 1.4's, over their goal in both grades, which
signoff/pending lists with its cause. The tile and the array meet theirs.

The rehearsal (run 034) signed off both ECO variants in both grades with
``METAL_REV`` at 0x0401, all 14 of its steps passed, and all three bad
change lists were caught.

7 Release 1.6
=============

The figures in this section are those of the current release, from its
release run 037 and its rehearsal run 038.

Release 1.6 is commit ``134c514``. Run 035 wrote release 1.5's power
breakdown of both levels and grades, run 036 tried the top's repair
against the tile budgets and the gated packet buffer, run 037 signed all
four configurations off from a clean checkout, and run 038 rehearsed the
metal-only ECO on the new base layers in both grades.

Release 1.6 keeps release 1.5's tile byte for byte (its final DEF and
netlist equal a build of ``9b66c0b``) and builds new base layers at the
top. ``METAL_REV`` reads 0x0500. The testbenches, models, locked limits,
outline, grid, pins and spare clusters are release 1.5's, which ``make
kept-layout`` checks against a build of ``9b66c0b``. The changes are
these:

* The decoder's packet buffer (128 flops) is clocked through a gate of its
  own, open in reset and in the decoder's ``COLLECT`` and ``WAIT``
  states. No port or register changes its behaviour or cycle timing
  (specification, section 14.2).
* The top's hold repair and timing ECO time the tiles by budget views, so
  every tile input meets its minimum budget plus the repair's margin at
  SS and FF in both modes. The budgets are release 1.5's (specification,
  section 14.1).
* The top's timing ECO guards two buffers' cost of setup and allows two
  fast hold buffers, priced at 2.2 (specification, section 14.4).
* ``make tile-budgets`` reads both sides from the tile's constraints and
  gives each input group's least margin per mode and corner. The power
  breakdown writes every table before it fails on a goal. The SLVT share
  is read from the final netlists.

.. table:: Release 1.6 (runs 037 and 038)

   =========================================  ====================  ====================
   Figure                                     5.0 GBd               4.25 GBd
   =========================================  ====================  ====================
   sign-off, tile / array                     SIGNOFF PASS, 27 and  SIGNOFF PASS, 27 and
                                              30 checks             30 checks
   workload power at TT, tile / top cells /   8.009 / 5.814 /       6.806 / 4.940 /
   array                                      69.882 mW             59.387 mW
   setup at SS, tile / array                  +36.7 / +23.0 ps      +177.7 / +164.1 ps
   hold at FF, tile / array                   +14.0 / +14.0 ps      +14.0 / +14.0 ps
   flat setup at SS, func / shift             +26.7 / +792.9 ps     +167.7 / +933.9 ps
   flat hold at FF, func / shift              +14.0 / +14.0 ps      +14.0 / +14.0 ps
   static drop at the workload, tile / top    0.370% / 1.147%       0.314% / 0.974%
   flat static drop at 1.25 times the power   2.007% (VDD)          1.705% (VDD)
   =========================================  ====================  ====================

Both grades share the layout figures: 224 and 293 hold buffers in the tile
and at the top (224 and 219 in release 1.5), of which 79 and 47 sit on
scan links between flops, and 21 and 40 links between two clock gates.
The tile inputs' least margins over their minimum budgets are +14.7 ps
(``adapt_*``) to +24.4 ps (samples), and the samples' maximum margin is
+12.4 ps. Every goal is met, ``make signoff`` passed all 52 of its steps,
and signoff/pending is empty.

The rehearsal (run 038) signed off both ECO variants in both grades with
``METAL_REV`` at 0x0501, all 14 of its steps passed, and all three bad
change lists were caught.

8 Release 1.7
=============

The figures in this section are those of the current release, from its
release run 040.

Release 1.7 is commit ``7d683cd``. Run 039 laid the top out again after
the receive buffer's repair, and run 040 signed all four configurations
off from a clean checkout.

Release 1.7 keeps release 1.6's tile byte for byte and builds new base
layers at the top, so ``METAL_REV`` reads 0x0600. The outline, grid, pins
and spare clusters are release 1.6's (``make kept-layout`` against a build
of ``134c514``). The changes are these:

* ``cfg_rx_ready`` is 0 after the first edge after ``rst_n`` falls, so no
  request word is taken at the edge at which the top logic takes its
  reset; it still rises after E4 (specification, section 15.1). The array
  testbench is the locked copy whose ``test=reset_traffic`` checks this.
* Power, each level's drop and the flat drop are measured over the
  sustained part of the workload run, with all eight lanes at full rate
  (specification, section 15.2). The energy goals, set on the whole run,
  are judged on a run of the power check over the whole run.
* The two unreachable case defaults of the decoder each have a coverage
  exclusion of their own, with their own reason.
* The top's hold repair after the tree and on the global routes pads with
  LVT buffers (specification, section 15.3).
* The metal-only rehearsal case (tests/cases/eco_sat_sticky) names release
  1.6's base layers and runs at commit ``0f25bb0`` only.

.. table:: Release 1.7 (run 040)

   =========================================  ====================  ====================
   Figure                                     5.0 GBd               4.25 GBd
   =========================================  ====================  ====================
   sign-off, tile / array                     SIGNOFF OPEN, tile    SIGNOFF PASS, 27 and
                                              drop missed, levels   30 checks
                                              open with it
   sustained power at TT, tile / top cells /  11.971 / 6.995 /      10.171 / 5.943 /
   array                                      102.765 mW            87.312 mW
   whole-run power at TT, tile / top cells /  8.009 / 5.814 /       6.806 / 4.940 /
   array (goals)                              69.882 mW             59.387 mW
   setup at SS, tile / array                  +36.7 / +22.1 ps      +177.7 / +163.1 ps
   hold at FF, tile / array                   +14.0 / +11.7 ps      +14.0 / +11.7 ps
   flat setup at SS, func / shift             +31.8 / +790.3 ps     +172.8 / +931.3 ps
   flat hold at FF, func / shift              +12.3 / +12.3 ps      +12.3 / +12.3 ps
   static drop at the sustained power, tile   0.568% (missed) /     0.483% / 1.384%
   / top                                      1.629%
   flat static drop at 1.25 times the power   2.904% (VDD)          2.467% (VDD)
   =========================================  ====================  ====================

Both grades share the layout figures: 224 and 301 hold buffers in the tile
and at the top, of which 79 and 50 sit on scan links between flops. The
tile inputs' least margins over their minimum budgets are +3.1 ps (samples,
shift SS) to +16.5 ps (``rst_n``), and the samples' maximum margin is
+10.1 ps. Every energy goal is met on the whole run. Of ``make signoff``'s
53 steps, 50 passed at ``ef0e022`` and the three power steps failed on a
fault of their own; they passed at ``7d683cd`` on the same build.
signoff/pending lists the 5.0 GBd tile's drop as a miss and the top's
levels check with it. The whole-run power of the top cells equals release
1.6's to three decimals (5.814 and 4.940 mW), although its groups moved
(clock tree 1.648 to 1.635 mW, registers 2.963 to 2.979 mW at 0.800 ns).
