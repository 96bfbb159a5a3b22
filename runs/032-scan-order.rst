..
   ----------------------------------------------------------------------
   032-scan-order.rst: scan order by clock gate and tile hold budgets
   ----------------------------------------------------------------------

===================================================
Run 032: Scan Order by Clock Gate and Hold Budgets
===================================================

Release 1.4's layout held 703 hold buffers in the tile and 848 at the top,
most of them on scan links between registers of two clock gates, and 113
of the tile's on input ports with a minimum delay of 0 (run 030). This run
stitched the chains by clock gate, gave the tile's inputs minimum delays
from the routed top, and judged each change at the clock tree and the
global routes before routing in detail. Every build was of the working
tree at 8 threads, from synthesis, since the tile's constraints are an
input of every stage. The tile's synthesized netlist stayed byte-equal to
release 1.4's in every build.

1 Scan order at the clock tree
==============================

The new stitch left placement as it was and changed only the chains. The
clock tree stage and the global routes showed the cause removed before
any detailed route:

.. table:: Hold repair of the flow, release 1.4 against the new order

   ==========================================  ===========  ===========
   Figure                                      Release 1.4  This run
   ==========================================  ===========  ===========
   tile, hold buffers at the clock tree        448          131
   tile, hold buffers at the global routes     179          47
   tile, cells after the clock tree            15,560       15,296
   top, hold buffers at the clock tree         429          none, see 3
   top, hold buffers at the global routes      349          234
   cross-gate links, tile / top                729 / 713    21 / 40
   ==========================================  ===========  ===========

The stitch's own log gives the group changes of each chain and its
flop-to-flop wire, a Manhattan estimate from the placed flops: 1,972 and
1,864 um in the tile's chains before, 2,251 and 1,949 um after, and
4,243 and 4,007 um at the top before, 3,221 and 3,166 um after. Routing
was started with these figures.

2 Hold budgets of the tile's inputs
===================================

The first budgets came from release 1.4's routed top (run 030), as the
earliest arrival of each group less 10 ps, and were -26 ps for the samples,
32 ps for the control inputs and -12 ps for ``scan_in``. The top built on
that tile reached the control inputs 14 ps earlier, so the new minimum
check of ``make tile-budgets`` failed:

.. code-block:: text

   tile_budgets: FAIL csr_valid, csr_write, csr_addr, csr_wdata: u_lane2/csr_wdata[10] at func FF arrives 27.8 ps, 4.2 ps ahead of its minimum budget of 32 ps (24 pins in all)
   tile_budgets: FAIL scan_in: u_lane3/scan_in[1] at shift SS arrives -15.0 ps, 3.0 ps ahead of its minimum budget of -12 ps (3 pins in all)

The budgets were then taken from that top, group by group: -19.3 ps for
the samples (shift SS), 27.8 ps for ``csr_*`` (func FF), 45.9 ps for
``adapt_*`` (func FF), 48.1 ps for ``rst_n`` (shift FF) and -15.0 ps for
``scan_in`` (shift SS), less 10 ps and rounded down. The tile built on
them has a faster clock tree (202.8 against 217.0 ps of mean insertion at
SS), and the maximum side then failed on the samples by 1.0 ps at
``u_lane1/adc_data[19]``, so the sample inputs' maximum delay became
410 ps. On the last build the check passed with margins of +1.2 ps on the
maximum side and +6.7 ps on the minimum side (``rst_n``).

The samples reach the tile before the mean clock arrival, since the top
counts its input ports from a reference register with no reconvergence
credit on the tile's clock, so their budget is below 0 and the tile's
input ports take 118 hold buffers against 113 before.

3 The top's input-port paths
============================

The top's worst setup at SS sits on the receive buffer's landing paths
from the ``cfg_`` pins, where setup at SS and hold at shift FF share a
narrow window. Sign-off's timing at SS in functional mode (``--only
timing``) gave these figures over the trial builds:

.. table:: Top, worst setup at SS and hold at FF in sign-off's timing

   ==================================================  =========  ========  ===========
   Build                                               Setup      Hold      Hold
                                                                            buffers
   ==================================================  =========  ========  ===========
   new order, budgets from run 030, timing ECO as in   +19.6 ps   +14.2 ps  165
   release 1.4
   the same, hold repair in SLVT BUFx2 alone           +23.2 ps   +14.2 ps  222
   budgets from this run's top, SLVT hold repair       +19.9 ps   +14.3 ps  --
   budgets from this run's top, hold repaired on the   +24.6 ps   +14.3 ps  270
   global routes only, stock cells
   ==================================================  =========  ========  ===========

In the third build ``land_entry[13]`` carried eight hold buffers and held
38.5 ps at shift FF, 24 ps over the timing ECO's margin of 14 ps, with
setup at the margin. Most of the buffers came from the repair after the
clock tree, on the placement estimate of the top's long trunks. The SLVT
BUFx2 has a delay at SS about 2.0 times that at FF against 2.5 for the RVT
BUFx4, but the SLVT-only repair put more and smaller buffers on the same
paths (222 at the top against 165), and the loss came from the repair's
overshoot, not from the cells. Its hold buffers were not counted in the
third build. Raising the timing ECO's setup margin to 21 ps failed its own
check (20.16 and then 19.89 ps left on the landing paths), so the margin
stays at 20 ps, and the input-port hold target of the ECO is 17 ps where
19 ps had taken the same paths to the margin.

Every one of these builds had moved 83 of the top's 120 east pins, which
``make kept-layout`` found against release 1.4: the pin placer's result
follows the netlist, and the new ``METAL_REV`` alone changed it. The east
pins are now placed from a table of release 1.4's pin stage. With the pins
back, hold repaired on the global routes alone left 15 paths from
``cfg_tx_ready`` at 12.48 ps of hold at shift FF, under the ECO's 14 ps and
with too little setup for a step, and the ECO's check failed:

.. code-block:: text

   eco_check_shift_ff: FAIL hold shift at FF worst 12.48 ps, margin 14 ps, 0 held under it, 15 misses, first u_decoder.cfg_tx_data[10]$_SDFF_PP0_/D 12.48 ps

With the repair after the tree restored, as in release 1.4, every check
of the ECO passed, with setup at SS of +21.65 ps in its timer.

A timing ECO session that tried a step and took it back left 16 nets of
the decoder without their detailed wires, and the session failed on its
own wiring check. Every unrouted net with two pins or more is now routed
again before the check.

4 Decision
==========

Release 1.5 takes the scan order by clock gate at both levels, the tile's
minimum input delays of section 2, the sample maximum of 410 ps, the
top's east pins from release 1.4's table, and clock inverters kept from
repair. The top's hold repair stays as in release 1.4. The timing ECO
reads hold at SS as well as FF at the tile and checks it at both levels,
and its input-port target at the top is 17 ps. The last build's figures,
at 8 threads:

.. table:: Last build of this run

   ======================================  ==========  ==========
   Figure                                  Tile        Top
   ======================================  ==========  ==========
   hold buffers                            224         219
   cross-gate links                        21          40
   hold at FF, timing ECO check            +14.0 ps    +14.2 ps
   setup at SS, timing ECO check           +37.5 ps    +21.7 ps
   router violations                       0           0
   ======================================  ==========  ==========

Not done here: the whole sign-off and the project's own checks, which the
release run (run 033) makes from a clean checkout.
