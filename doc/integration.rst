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
``ffe_lane`` hardened inside it. ``make`` builds every view below from the
repository into ``build/``.

.. table:: Hand-off views

   ========  ======================================  ==============================================
   View      Top (``ffe_array``)                     Tile (``ffe_lane``)
   ========  ======================================  ==============================================
   GDS       build/ffe_array/final.gds               build/ffe_lane/views/ffe_lane.gds
   LEF       build/ffe_array/views/ffe_array.lef     build/ffe_lane/views/ffe_lane.lef
   Liberty   build/ffe_array/views/                  build/ffe_lane/views/ffe_lane.{ss,tt,ff}.lib
             ffe_array.{ss,tt,ff}.lib
   Netlist   build/ffe_array/final.v                 build/ffe_lane/views/ffe_lane.v
   SPEF      build/ffe_array/final.spef              build/ffe_lane/views/ffe_lane.{ss,tt,ff}.spef
   SDC       constraints/ffe_array.{func,shift}.sdc  constraints/ffe_lane.{func,shift}.sdc
   ========  ======================================  ==============================================

The Liberty views of both levels are written one corner a session from constraints
without a driving cell, so that the clock port's driver is not counted
into every arc.

2 Clocks and reset
==================

``clk`` comes from the PLL and enters at the pin on the north edge of the
PLL keep-out. ``scan_clk`` enters on the east edge and is selected by
``test_mode``, which must change only while both clocks are stopped.
``rst_n`` may be asserted at any time and must be released with ``clk``
running. The block takes its first configuration word at the fifth edge
after release (specification, section 5).

3 Power
=======

The block is fed from the bump map of the specification, section 8, on
M9. The two bumps over the PLL keep-out belong to the PLL and feed nothing
of the array. The M8 and M9 mesh is part of the block, and the chip's
bumps land on its M9 straps.

4 Test
======

There are 18 scan chains with ``scan_in`` and ``scan_out`` on the east
edge. Chain ``2L + C`` runs through lane L's chain C, and chains 16 and 17
through the top's own flops. The flops of ``reset_sync`` are on no chain.
Every chain inverts or not according to its number of scan flops, whose
only output is QN. ``scan_en`` must be 1 and ``test_mode`` 1 to shift.

5 Constraints for the chip
==========================

The port budgets of the specification, section 6, count from the mean
clock arrival at the block's registers. A chip-level flow that times the
block by its views must give ``clk`` the same insertion at the pin as the
block's own tree assumes, which the block's clock reports give by corner
(``make clocks-ffe_array``).
