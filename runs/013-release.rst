..
   ----------------------------------------------------------------------
   013-release.rst: release 1.0 sign-off from a clean checkout
   ----------------------------------------------------------------------

======================================
Run 013: Release 1.0 Sign-off
======================================

``make signoff`` ran from a clean checkout of commit ``83a252a`` with 12
cores for the sign-off command. It rebuilt both levels from the RTL, signed
off the tile and then the array with the locked limits of the RTL freeze
(outline goals on both levels, the tile's planned size of 25,500 cells),
and ran every check of the project's own. The ``record`` check compared the
figures with runs/signoff.csv, which was not rewritten. Every step passed,
and the tables and pictures that it writes into doc/ came out equal to the
committed ones. A plain ``make`` in the same checkout then built the views
of both levels that sign-off does not need (the array's LEF, Liberty,
netlist and GDS) without error.

.. code-block:: text

   SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults                            (355 s)
   SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna,
                faults                                             (604 s)
   check-handoff-sdc: 12 passed, 0 failed
   load-proof: proved, the tile with load_in reset to 1 is equivalent to the original
   load-proof-bad: the tile with request_valid reset to 1 differs
   flat_timing: func SS setup 23.8 ps, hold 19.4 ps, PASS
   flat_timing: func FF hold 7.8 ps, PASS
   flat_timing: shift SS setup 938.3 ps, hold 9.9 ps, PASS
   flat_timing: shift FF hold 3.6 ps, PASS
   flat_ir: VDD 1.972%, VSS 2.007% at 1.25 times the power (87.950 mW), limit 3.00%, PASS
   signoff: 18 passed, 0 failed

1 Changes since run 012
=======================

The layouts of both levels are those of run 012: the RTL and the layout
scripts did not change, and every figure of the layouts' own is the same.
These inputs of the sign-off changed.

* The locked limits add the goals ``die_area_um2`` of at most 4,200 um2
  (tile) and 59,350 um2 (array), so the tile's ``goals`` check now runs,
  and the tile's planned size is 25,500 cells.
* The tile's sign-off runs the testbench at the tile's own ports as an
  extra bench, for coverage and mutants.
* The tile's hand-off SPEF now comes from the same extraction as
  sign-off's, and the flat timing and the tile's clock reports read it.

2 Figures before and after
==========================

The table compares the figures of run 012 with those of this run.

.. table:: Run 012 against run 013

   ======================================  ===============  ===============
   Figure                                  Run 012          Run 013
   ======================================  ===============  ===============
   tile checks passed                      27               28 (goals)
   array checks passed                     31               31
   setup slack, tile / array (func, SS)    +24.7 / +98.3    +24.7 / +98.3
                                           ps               ps
   hold slack, tile / array (FF)           +10.1 / +5.0 ps  +10.1 / +5.0 ps
   flat setup slack, func, SS              +17.8 ps         +23.8 ps
   flat hold slack, shift, FF              +4.0 ps          +3.6 ps
   tile die area                           4,199.04 um2     4,199.04 um2
                                                            (goal 4,200)
   array die area                          59,346.43 um2    59,346.43 um2
                                                            (goal 59,350)
   tile mutants, all / control             30/30, 18/20     30/30, 19/20
   array mutants, all / control            29/30, 20/20     30/30, 20/20
   tile clock insertion, SS (mean)         190.6 ps         188.7 ps
   hand-off SDC against sign-off           --               12 of 12 within
                                                            0.3 ps
   ======================================  ===============  ===============

The flat setup slack rises by 6 ps because the flat timing now reads the
tile's hand-off SPEF, whose wire capacitance is about 11% below that of
the layout tool's own extraction, which it read before. The flat hold
slack moves by 0.4 ps for the same reason. The array's mutant count of run
012 (29 of 30) was already 30 of 30 in the repeated run of commit
``2ef6cfe``, where sign-off proved the one survivor equivalent. The tile's
new control catch is the register bank's ``request_valid`` reset mutant,
found by the tile testbench.

3 Flat static drop
==================

The flat analysis solves the top and all eight tile grids as one (657,426
cells) at 1.25 times the sign-off workload's power, 87.95 mW in all
(70.36 mW at TT times 1.25), from the 40 feed points a rail of the bump
map, at 0.7 V. The table gives the worst drop of each region and rail. The
map is doc/images/ffe_array_ir.png.

.. table:: Worst static drop by region, at 87.95 mW

   =========  ===========  ==========  ===========  ==========
   Region     VDD (mV)     VDD (%)     VSS (mV)     VSS (%)
   =========  ===========  ==========  ===========  ==========
   spine      11.13        1.590       12.22        1.746
   u_lane0    12.72        1.817       8.89         1.270
   u_lane1    10.88        1.554       9.57         1.367
   u_lane2    9.40         1.342       11.03        1.575
   u_lane3    9.01         1.287       12.87        1.838
   u_lane4    13.80        1.972       10.38        1.483
   u_lane5    12.03        1.718       10.91        1.558
   u_lane6    10.67        1.525       12.28        1.755
   u_lane7    10.17        1.453       14.05        2.007
   =========  ===========  ==========  ===========  ==========

Every region stays within the specification's 3%. The worst points lie in
the tiles farthest from a bump of their rail: ``u_lane4`` on VDD and
``u_lane7`` on VSS. The drop is static and scales with power, so at the
workload's own power the worst point is 1.61% (VSS).

4 Not run or not checked
========================

* The release bars of the command were run after ``make signoff``, on the
  same build, with ``signoff run --release`` on each level. Both passed.
  The tile's extra bench is left out there, so its control mutants stand
  at 18 of 20 (within the bar of 70%).

  .. code-block:: text

     SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, macros,
                  antenna, rebuilt, levels, faults                 (301 s)
     SIGNOFF PASS ffe_array: 31 passed; not applicable: frozen, antenna,
                  faults                                           (597 s)

* DRC ran on the windows that sign-off samples (36 of 49 on the tile, 124
  of 620 on the array).
* Scan capture is not simulated, and the tile testbench did not run on
  the netlists.
