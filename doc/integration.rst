..
   ----------------------------------------------------------------------
   integration.rst: hand-off views and chip integration notes
   ----------------------------------------------------------------------

====================================
KOFU-FFE Integration Notes
====================================

1 Hand-off
==========

The array is delivered as one hard block, ``ffe_array``, with the lane tile
``ffe_lane`` hardened inside it eight times, and it is sold in two speed
grades on the same layout. ``make`` builds every view below from the
repository into ``build/``. The figures in these notes are those of run
040, the release 1.7 sign-off of both grades from a clean checkout,
unless the text names another run or release.

.. table:: Hand-off views

   ==============  ==============================================  =============================================
   View            Array, in ``build/ffe_array/views/``            Tile, in ``build/ffe_lane/views/``
   ==============  ==============================================  =============================================
   GDS             ``ffe_array.gds``, tiles merged in              ``ffe_lane.gds``
   LEF             ``ffe_array.lef``                               ``ffe_lane.lef``
   Liberty         ``ffe_array.{ss,tt,ff}.lib``                    ``ffe_lane.{ss,tt,ff}.lib``
   Netlist         ``ffe_array.v``, tiles as instances             ``ffe_lane.v``
   SPEF            ``ffe_array.{ss,tt,ff}.spef``, top only         ``ffe_lane.{ss,tt,ff}.spef``
   SDC (5.0 GBd)   ``ffe_array.{func,shift}.{ss,tt,ff}.sdc``       ``ffe_lane.{func,shift}.{ss,tt,ff}.sdc``
   SDC (4.25 GBd)  ``ffe_array_4g25.{func,shift}.{ss,tt,ff}.sdc``  ``ffe_lane_4g25.{func,shift}.{ss,tt,ff}.sdc``
   ==============  ==============================================  =============================================

The array's netlist and SPEF hold the top level only. A flat analysis reads
them with the tile's netlist and SPEF for each of ``u_lane0`` to
``u_lane7``. The kit's rules have one extraction corner, so the three SPEF
files of a level hold the same parasitics. Only the SDC depends on the
grade. The Liberty views are timing models that hold no clock period, so
every other view serves both grades.

2 Pins
======

Every signal pin of the array lies on the die edge, except ``clk``, which
lies on the north edge of the PLL keep-out inside the die. The sample pins
of lanes 0 to 3 face south and those of lanes 4 to 7 face north, and every
other signal pin is on the east edge. The tables give positions along the
edge from the die's south-west corner.

.. include:: tables/pins_ffe_array.rst

The tile's pins are given for a chip team that places the tile on its own.

.. include:: tables/pins_ffe_lane.rst

3 Clocks, reset and test mode
=============================

3.1 Clocks
----------

``clk`` carries the core clock from the PLL and ``scan_clk`` the shift
clock (10 ns). The two speed grades differ only in the period of
``core_clk``, and each is signed off in its own sign-off configurations
(specification, section 12).

.. table:: Speed grades

   ========  ==================  ==============================  =====================================
   Grade     ``core_clk``        Hand-off SDC                    Sign-off configurations
   ========  ==================  ==============================  =====================================
   5.0 GBd   1.25 GHz, 800 ps    ``LEVEL.MODE.CORNER.sdc``       ``ffe_lane``, ``ffe_array``
   4.25 GBd  1.0625 GHz, 941 ps  ``LEVEL_4g25.MODE.CORNER.sdc``  ``ffe_lane_4g25``, ``ffe_array_4g25``
   ========  ==================  ==============================  =====================================

The period is set in one place. constraints/core_clock.sdc sets
``core_period`` to 800 ps, or to the value of ``CORE_PERIOD_PS`` when that
variable is set in the timer's environment. The functional constraints of
both levels and the array's shift constraints read it, for
``create_clock -period`` on ``clk`` and for the maximum delay from
``rst_n``, which is one core period in both modes. No other constraint
names the period, and every port budget is a fixed time. A chip team that
times the 4.25 GBd grade from constraints/ therefore sets
``CORE_PERIOD_PS`` to 941 and changes nothing else. The hand-off SDC of
each grade holds its period and its ``rst_n`` bound as numbers. No path of
``core_clk`` is multicycle, so every setup slack is about 141 ps larger at
0.941 ns and hold does not change.

``clock_mux`` beside the ``clk`` pin selects ``scan_clk`` while
``test_mode`` is 1. The insertion delay below is the mean clock arrival at
the block's registers, counted from the pin, and does not depend on the
grade. The port budgets count from this mean arrival, so a chip-level clock
tree that balances the block against its neighbours must take the delay of
the block's corner into account.

.. include:: tables/clocks.rst

3.2 Reset and test mode
-----------------------

The sequences below hold at the block's pins. Edges are counted as in the
specification, section 5.

.. table:: Reset and test mode sequences

   ========================  ===============================================================
   Step                      Condition at the pins
   ========================  ===============================================================
   power-up                  ``test_mode`` 0, ``scan_en`` 0, ``rst_n`` 0, ``clk`` running
                             for at least 3 cycles before release
   reset release             ``rst_n`` rises at any time, ``clk`` running
   first request word        taken at edge E5, the first edge with ``cfg_rx_ready`` 1
   first sample word         taken at edge E5 and later
   reset in operation        ``rst_n`` may fall at any time and rise at any time after, a
                             pulse shorter than a cycle included; E1 is the first edge
                             after it rises; ``cfg_rx_ready`` is 0 after the first edge
                             after it falls; responses in progress are cut
   enter shift mode          stop ``clk``, set ``test_mode`` 1, set ``scan_en`` 1, run
                             ``scan_clk``
   leave shift mode          stop ``scan_clk``, set ``scan_en`` 0 and ``test_mode`` 0, then
                             reset the block as at power-up before functional use
   ========================  ===============================================================

``test_mode`` must change only while both clocks are stopped, because
``clock_mux`` is a plain multiplexer. The two flops of ``reset_sync`` are on
no scan chain.

4 Power
=======

4.1 Workload power
------------------

The power below is that of the sustained workload (all eight lanes adapting
on random full-scale data, bench run ``test=workload``, from 16 cycles into
its 2,400 cycles of samples to their end) at each corner, for each grade at
its own period. It comes from the switching activity over that window and
the parasitics of that grade's sign-off run, whose bench runs at the
grade's period, evaluated with each corner's Liberty. Sign-off itself
reports the TT figure.

.. include:: tables/power.rst

At TT the 5.0 GBd grade draws 102.765 mW, 11.971 mW a tile and 6.995 mW
the top cells. The 4.25 GBd grade draws 87.312 mW, 10.171 mW a tile and
5.943 mW the top cells (run 040). These are the figures to plan the supply
for. Over the whole workload run, a third of whose cycles carry no samples,
the grades draw 69.882 and 59.387 mW (tile 8.009 and 6.806 mW, top cells
5.814 and 4.940 mW), which the release goals of the specification,
section 15.2, are judged on; releases 1.6 and earlier gave those
whole-run figures as the workload's power.

The static drop of each grade is measured at its own workload power, in
each level's sign-off at TT and flat at 1.25 times that power, on the bump
map of section 4.2 and against the limits of the specification, section 8.

.. table:: Static drop by grade

   ==============================  =====  ==========================  ==========================
   Static drop                     Limit  5.0 GBd (run 040)           4.25 GBd (run 040)
   ==============================  =====  ==========================  ==========================
   tile, at the workload's power   0.5%   0.568%, missed              0.483%
   top, at the workload's power    1.9%   1.629%                      1.384%
   flat, at 1.25 times that power  3%     2.904% (VDD), 2.880% (VSS)  2.467% (VDD), 2.447% (VSS)
   ==============================  =====  ==========================  ==========================

At the sustained power the 5.0 GBd tile's drop misses its share of 0.5%:
its grid was sized at the whole run's 8.0 mW. The top's share holds, and
so does the flat drop at 1.25 times the power, which the requirements
bound (3%), by 0.096 points at 5.0 GBd.

The port budgets in picoseconds are those of release 1.2 and hold for both
grades: 330 ps of input delay on ``adc_``, 420 ps of output delay on
``pcs_`` and 470 ps each way on ``cfg_``, from the mean clock arrival, with
a minimum of 0.

4.2 Bump map
------------

The chip's bumps land on the block's M9 straps. The block takes its supply
from the 16 array bumps below, each feeding the M9 strap under it. The two
PLL bumps feed only the PLL. The bump pads are 16 um across on a 50 um
pitch, and the coordinates are their centres from the die's south-west
corner (generated by ``make bumps-ffe_array`` into
``build/ffe_array/bumps/bumps.tsv``).

.. table:: Bumps by row and column (net and role)

   ===========  ===========  ===========  ===========  ===========  ===========  ===========
   y \\ x (um)  27.64        77.64        127.64       177.64       227.64       277.64
   ===========  ===========  ===========  ===========  ===========  ===========  ===========
   144.2        VSS          VDD          VSS          VDD          VSS          VDD
   94.2         VDD          VSS          VDD (PLL)    VSS (PLL)    VDD          VSS
   44.2         VSS          VDD          VSS          VDD          VSS          VDD
   ===========  ===========  ===========  ===========  ===========  ===========  ===========

4.3 PLL keep-out
----------------

The PLL keep-out is 40 x 40 um at x 132.64 to 172.64 um and y 74.2 to
114.2 um. The block leaves the following free for the PLL.

.. table:: What the block leaves free at the PLL

   ================================  ===============================  ================================
   Region                            Free layers                      Use by the chip
   ================================  ===============================  ================================
   keep-out, 40 x 40 um              placement, M1 to M7 (no cell,    the PLL macro and its own
                                     no wire of the block), with a    wiring on M1 to M7
                                     2 um placement halo around it
   PLL pads, x 117.64 to 187.64 um,  M8 and M9 (the block's mesh is   the two PLL bumps (VDD at
   y 84.2 to 104.2 um                cut out over both pads and the   127.64 um, VSS at 177.64 um)
                                     keep-out between them)           and the PLL's supply from them
   ================================  ===============================  ================================

Over the rest of the keep-out the block's M8 and M9 mesh passes, and the
PLL must not connect to it. The PLL drives ``clk`` at its pin on the
keep-out's north edge, on M5.

5 Scan
======

5.1 Chains
----------

Chain ``2L + C`` of the array runs through chain C of lane L, and chains 16
and 17 through the top's own flops. The scan flops have a QN output only, so
a chain with an odd number of flops inverts. Shifting needs ``test_mode`` 1
and ``scan_en`` 1, with ``scan_clk`` running and ``clk`` stopped.

.. include:: tables/scan.rst

The chain walk of release 1.7's stitched netlists gives the table. Each
chain takes the flops of one clock gate one after another (specification,
section 13.1), the decoder's packet buffer forming a gate group of its own,
and passes from one gate's group to the next 21 times in the whole tile and
40 times at the top (31 on chain 16 and 9 on chain 17). The tile, and with
it the order of chains 0 to 15 within each tile, is release 1.5's. The top
was laid out again in release 1.7, so the order of the flops along chains
16 and 17 is new, while their lengths and inversions are kept. A test
program takes the flop order of every chain from the stitched netlists of
the release that it tests. One written for an earlier release needs the
following.

.. table:: What a test program of an earlier release needs for release 1.7

   ===================  ===============================================
   Written for release  Needs for release 1.7
   ===================  ===============================================
   1.2 or earlier       the lengths and polarity of chains 16 and 17
                        (release 1.2: 1,446 flops not inverting and
                        1,447 inverting) and the flop order of every
                        chain
   1.3 or 1.4           the flop order of every chain
   1.5 or 1.6           the flop order of chains 16 and 17
   ===================  ===============================================

5.2 Capture
-----------

Capture is checked at the top, on the array's final netlists with the tiles
linked, because the tile has no ``test_mode`` and takes its shift clock on
``clk``. ``make scan-capture`` runs a short simulation for each of several
seeds. It loads every chain with a pseudo-random pattern by ``scan_clk``,
with the data inputs at fixed pseudo-random values and ``rst_n`` asserted
as in shift, gives one capture pulse of ``scan_clk`` with ``test_mode`` 1
and ``scan_en`` 0, and unloads every chain. The unloaded values must hold
no unknown value and must equal those of a second run that loads the same
pattern, captures on one ``clk`` edge with ``test_mode`` 0, and unloads in
the same way. A flop behind a closed clock gate keeps its loaded value in
both runs, so the table gives the share of flops whose value the capture
changed.

.. table:: Scan capture at the top (run 040)

   ====  ==============  ======================  ==============  ======
   Seed  Flops unloaded  Changed by the capture  Unknown values  Result
   ====  ==============  ======================  ==============  ======
   1     19,352          36.8%                   0               pass
   2     19,352          33.1%                   0               pass
   3     19,352          37.0%                   0               pass
   ====  ==============  ======================  ==============  ======

A random pattern shows a wrong scan enable only where a flop's data and
scan inputs differ, so a structural check of each level's final netlist
goes with it (``make scan-enable-ffe_lane scan-enable-ffe_array``). Every
scan flop's scan enable and every clock gate's test enable must be driven
from the ``scan_en`` port's tree and from nothing else (specification,
section 4). It found every one of them on that tree: 2,055 scan flops and
23 clock gates in the tile, and 2,912 scan flops, 42 clock gates and the
eight tiles' ``scan_en`` pins at the top. Both checks fail on a copy of the array's
netlist in which the scan enable of one ungated scan flop is tied to
``test_mode``, with the pattern chosen so that this flop's data and scan
inputs differ at capture (``make scan-capture-bad scan-enable-bad``).

6 Constraints
=============

The constraints in ``constraints/`` compute the port delays at run time from
the mean clock arrival, through a helper of the sign-off command. The
hand-off SDC in the views holds every constraint as plain SDC: clocks,
uncertainty, derates, case analysis, drivers and loads, the exceptions with
their reasons, and the port delays as numbers. Times are in ps and loads in
fF.

The port budgets count from the clock at a reference register whose arrival
is nearest the mean, and that arrival differs by 188 ps between SS and FF
at the array (400.6 ps at SS, 212.7 ps at FF). Each corner therefore has
its own file, whose comment names the reference register with its late and
early arrival. An input delay is the budget plus the late arrival for
``-max`` and plus the early arrival for ``-min``, and an output delay is
the budget less the same arrival.

In shift mode the files hold ``scan_en`` at 1 on the scan flops' enables
rather than at the port, and cut paths through the clock gates' test
enables. With the port held, OpenSTA passes no clock edge through a clock
gate whose test enable is constant 1, and leaves the gate's registers
untimed. In release 1.1 it then read the array's worst shift-mode hold at
SS, on a gated statistics register, as 31.1 ps instead of 27.5 ps.

The tile's inputs carry minimum delays since release 1.5, from the earliest
arrival that release 1.5's routed top (run 032) gave each group, less 10 ps
and rounded down: -30 ps on the samples, 17 ps on ``csr_valid``,
``csr_write``, ``csr_addr`` and ``csr_wdata``, 35 ps on ``adapt_*``, 38 ps
on ``rst_n`` and -25 ps on ``scan_in``, with ``scan_en`` at 0
(specification, section 6). The tile's hold is closed against these, so a
top that drives a tile input earlier than its minimum must add the
difference itself. Since release 1.6 the array's own hold repair does so:
it times the tiles by views whose input hold checks carry these budgets
(specification, section 14.1). ``make tile-budgets`` checks every tile pin
of the routed top against them at SS and FF in both modes, and against the
maximum delays, 410 ps on the samples and 450 ps on the other inputs, read
from the tile's constraints.

The files of the two grades differ only in the period of ``core_clk`` and,
at the array, the ``rst_n`` bound that follows it (section 3.1). Each file was read by
OpenSTA with the level's netlist, its hand-off SPEF and the kit's Liberty
(and the tile's Liberty view at the array) and no other file, and gave the
slacks that its own grade's sign-off signed off, as below
(``make check-handoff-sdc``).

.. include:: tables/handoff_sdc.rst

7 Timing views
==============

The Liberty views are written by the layout tool from the routed level, one
corner a session, in functional mode. They give setup and hold at every
input against ``clk``, clock-to-output of every output, the minimum period
and pulse width of ``clk``, and the clock insertion delay (minimum and
maximum clock tree path). They are timed without the driving cell of the
constraints, so that the chip's own driver is not counted twice.

The views are timed on the hand-off SPEF, which is extracted as sign-off
extracts, so the array's layout, its sign-off and a chip team's timing all
see the tile through the same parasitics. When the views were moved to
the hand-off SPEF in release 1.1, the layout tool's own extraction held 10
to 12% more wire capacitance, and views timed on it were slower by up to
6 ps of setup slack at SS (no run record).

The views leave out the following.

* Shift mode: no arc is related to ``scan_clk``. The chip must time scan
  shift from the netlist and SPEF with the shift SDC.
* Power: the views hold no internal, switching or leakage power. Section 4
  gives the power.
* On-chip variation and signal integrity: the views hold no derate or noise
  data. They were written with the constraints' 5% derates in force.

8 Spare cells and metal revision
================================

8.1 Spare cells
---------------

Both levels hold clusters of spare cells in their base layers for changes
of the metal layers alone. Each cluster holds two scan flops, two NAND2, two
NOR2, two inverters, an AOI22, an XNOR2, an AO22, a buffer and one tie-low
and one tie-high cell, and the cells are named ``spare_<region>_<n>_<cell>``
(specification, section 7.3). Every spare input is tied to its cluster's
tie cells and every gate output is open. The spare flops have D tied low,
their clock on the tree and SI and QN on a scan chain, so the chain lengths
of section 5 count them. A chip team's tools must keep the spares, their
ties and the tie nets: they are dont-touch in the block's databases, but a
tool that reads the netlist alone may take them for dead logic.

The map of each level is measured on the final layout.

.. include:: tables/spares_ffe_lane.rst

.. include:: tables/spares_ffe_array.rst

8.2 Metal revision
------------------

``METAL_REV`` (top address 0x05, read-only) reads 0x0600 at release 1.7,
as base-layer revision 0x06 and metal revision 0x00. Earlier releases read
0x0500 (release 1.6), 0x0400 (1.5), 0x0300 (1.3 and 1.4, which share their
base layers), 0x0200 (1.2) and 0x0100 (1.1). Each bit comes from a pair of
tie cells
(``u_top_regs.u_metal_rev_bit_N.u_tiehi`` and ``u_tielo``) placed side by
side, one of them driving the bit. Software reads it to tell two metal
revisions of the same base layers apart, and every metal-only change raises
the metal revision by moving bits to their other tie.

9 Metal-only changes
====================

A metal-only change keeps every cell, its place and the fill, so the mask
layers up to M1, which draw the cells, stay as they are. The change rewires
spare cells and ``METAL_REV`` ties on V1 and the routing layers above it: M2
to M6 in the tile and M2 to M7 at the top. The supply pins and the M8 and M9
mesh do not change, nor do any pin or the outline.

The block owner builds a change as a variant of the release, from a change
list and the RTL patch that it implements, with the functional ECO stage of
each changed level (specification, section 9.2). The variant is judged by
the steps below, all of which must pass before it is delivered.

.. table:: Judging a metal-only change

   ==========================================  ==========================================
   Step                                        What it shows
   ==========================================  ==========================================
   sign-off of each changed level in both      the level meets every limit, and its base
   grades, with ``[frozen]`` against the       layers, pins and outline are unchanged
   released layout
   equivalence with the changed RTL's          the netlist does what the patched RTL does
   synthesis
   levels check at the top on the tile's ECO   the top is judged through the changed tile
   views
   flat timing in both modes at SS and FF, at  no path across the tile's edge misses its
   0.800 and 0.941 ns                          margin
   chain walk and shift simulation on the ECO  the chains keep their length and stated
   netlists                                    inversion
   ==========================================  ==========================================

A change re-delivers every view of each changed level (netlist, DEF, GDS,
SPEF, Liberty and SDC) and the array's merged GDS, since the array holds the
tile's GDS. The LEF views do not change. The chip team re-runs its own
timing and physical verification of the block with the new views.

10 Not checked
==============

These were not checked, or checked only in part.

* DRC runs on the windows that sign-off samples (36 of 49 on the tile and
  124 of 620 on the array), not on the whole layout.
* Scan capture is simulated at the top only, with the tiles linked, and
  only for the patterns of the seeds run (section 5.2).
* The tile's port budgets are checked against the routed top at 0.800 ns
  only. The 4.25 GBd grade leaves the tile the same budgets and the top's
  paths 141 ps more.
* The Liberty views are not compared with a flat timing of the block by
  the chip's timer. The project's flat timing reads netlists and SPEF.
* Electromigration of the mesh and the dynamic drop are not analyzed.
