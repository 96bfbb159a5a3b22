..
   ----------------------------------------------------------------------
   003-tile-first-route.rst: lane tile from placement to routed views
   ----------------------------------------------------------------------

===============================
Run 003: First Routed Lane Tile
===============================

1 Run
=====

The placed tile (13,117 cells, 54.6% utilization, SS setup WNS +22.8 ps
on placement estimates) was taken through the new stages: clock tree with
repair at SS and FF, global and detailed routing, fill, the final DEF and
GDS, and the views. The whole chain from the floorplan to the clock
reports took 43 s. Sign-off's slack, electrical and clocks groups passed,
as did its placement, routing, grid, lvs and drc checks, each run alone.

2 Settings that decided it
==========================

The tree is built from ``clk`` with a BUFx12f root and BUFx4 to BUFx12f
RVT buffers, under a skew limit of 15 ps. Clock wires are estimated with
M5's resistance, because the platform's clock value (51 ohm/um) is close
to M2's and the trunk runs on M4 to M6. The functional constraints are read
again once the tree is built, so that the port budgets count from the mean
clock arrival, and setup and hold are then repaired with the SS and FF
libraries loaded together. The hold margin is 10 ps, which is the 4 to
6 ps that flat timing loses inside a block plus a few for extraction.

The builder reported the tree below.

.. code-block:: text

   [INFO CTS-0901]  Latency 208.1 - 211.1 ps, skew 3.0 ps, largest slew at a register 37.5 ps, wire 2703 um
   [INFO CTS-0018]     Created 111 clock buffers.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   8_route: 0 router violations

3 Results
=========

The table gives the flow's own figures at each stage (SS setup on the
flow constraints, hold over SS and FF) and sign-off's on the final DEF.

.. table:: Slack by stage

   ======================  ==========  ========  ======  ======
   Stage                   Parasitics  Setup     Hold    Cells
   ======================  ==========  ========  ======  ======
   6_detail_place          placement   +22.8 ps  --      13117
   7_cts                   placement   +24.9 ps  +10.1   13276
   8_global_route          routes      +11.0 ps  +10.1   13363
   8_route                 extracted   +17.8 ps  +8.7    13363
   sign-off, func, SS      extracted   +24.7 ps  +27.0   --
   sign-off, func, TT      extracted   +296.6    +17.4   --
   sign-off, func, FF      extracted   +349.6    +10.1   --
   ======================  ==========  ========  ======  ======

Shift mode has the same hold slack as the functional mode at each corner
and over 9 ns of setup slack. TNS is 0 everywhere.

Sign-off's clock figures follow.

.. table:: Clock tree at sign-off

   ===========================  ========
   Figure                       Value
   ===========================  ========
   mean clock arrival, SS       188.7 ps
   mean clock arrival, TT       131.3 ps
   mean clock arrival, FF       99.2 ps
   skew at the registers        5.6 ps
   port registers from mean     2.1 ps
   clock slew at TT             24.9 ps
   ===========================  ========

The worst setup path runs from a product register through the phase 3
adder tree (``u_products.product[534]`` to
``g_phase[3].u_adder_tree.low_sum[15]``). The worst hold path at FF runs
from the ``csr_write`` port to ``u_csr.request_write``.

4 Not checked
=============

Power, IR drop, the gate-level bench, sign-off's equivalence and the
remaining sign-off groups were not run. The routed netlist was proved
equal to the RTL with the equivalence recipe on ``final.odb`` (scan_en
held at 0). The drc check ran on 36 of the die's 49 windows.
