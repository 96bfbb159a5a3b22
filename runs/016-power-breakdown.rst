..
   ----------------------------------------------------------------------
   016-power-breakdown.rst: workload power of release 1.1 by group and unit
   ----------------------------------------------------------------------

===========================================
Run 016: Workload Power Breakdown of 1.1
===========================================

``make power-changes power-breakdown`` ran on the sign-off output of the
release 1.1 layouts (the ``--record`` build of commit ``68b64b9``, whose
final DEFs equal those of run 014). The power comes from sign-off's own
``power`` check at TT: its workload activity from the array bench's
``workload`` run, its extraction, and its list of every instance's
internal, switching and leakage power. The change counts come from the
same ``workload`` run with ``tests/power/change_monitor.sv`` bound in. The
tables are ``doc/tables/power_breakdown_016_ffe_lane.rst`` and
``doc/tables/power_breakdown_016_ffe_array.rst``. Their totals equal sign-off's
``power_mw``: 8.193 mW for the tile and 6.902 mW for the top cells, so
72.445 mW for the array.

1 Tile
======

.. code-block:: text

   group                internal  switching  leakage  total   cells
   clock tree buffers   0.421     0.712      0.000    1.132   92
   clock gates          0.001     0.001      0.000    0.002   2
   registers            2.958     0.531      0.001    3.490   1999
   combinational        1.401     2.047      0.009    3.456   11121
   hold buffers         0.032     0.007      0.000    0.040   236
   spares               0.072     0.000      0.000    0.072   392
   total                4.885     3.297      0.010    8.193

   unit: input register and history 0.269, coefficient copies 0.582,
   product registers 1.325, multipliers 1.392, adder trees 0.927,
   slicers 0.220, gradient 0.899, accumulators 0.785, register bank 0.054,
   lane-level logic 0.190, repair cells 0.284, port buffers 0.022

Every register but the accumulators and the bank is clocked in every
cycle. A register whose content does not change still draws about
1.28 uW through its clock pin: the 56 spare flops draw 1.28 uW each.

- ``adc_valid`` is high on 64.4% of the workload's cycles, and the samples
  of the other cycles are random. The input register takes them all, so
  the products (99.9% of cycles changed), the gradient (99.7%) and the
  adder trees compute a new word on every cycle although only 64.4% of
  them are valid.
- A tap's coefficient (the copies' input) changes on 39.6% to 40.6% of
  the cycles, and some coefficient changes on 64.5% of them. Gating all
  384 copies as one group would save little, one gate for each tap about
  60% of their clock pins.
- The bank's request and read registers change on 0.7% to 5.4% of cycles.

2 Top cells
===========

.. code-block:: text

   group                internal  switching  leakage  total   cells
   clock tree buffers   0.713     1.261      0.000    1.974   147
   clock gates          0.009     0.008      0.000    0.017   9
   registers            3.846     0.139      0.002    3.988   2871
   combinational        0.405     0.431      0.009    0.845   11288
   hold buffers         0.037     0.010      0.000    0.047   873
   spares               0.031     0.000      0.000    0.031   168
   total                5.041     1.850      0.012    6.902

   unit: decoder 0.327, register bank 0.001, supervisor 0.693,
   statistics 1.878, lane spine 0.795, aligner 0.679, sample band
   buffers 0.117, clock trunk 0.290, clock tree 1.684, repair cells 0.320

About 1.36 mW of the top lies in ungated registers that change on 4.2% of
the cycles or fewer: the statistics snapshot (512 flops, 0.647 mW, at
most 0.1%), the statistics read data (0.165 mW, 0.2%), the spine's lane
read data (0.165 mW, 0.7%), its request registers (0.223 mW, 3.8% to
5.4%) and the decoder's buffer (0.158 mW, 4.2%). The statistics counters
are gated, but their gate opens on every cycle with ``STATS_ENABLE``,
while their content changes only with an error word (64.5%).

3 Check of the script
=====================

``make test-power-breakdown`` passes the good list and fails both bad
ones: a list cut in its 20,000th line (``cannot read``) and one with an
instance that no unit rule takes (``no unit for instance``). A total that
differs from sign-off's ``power_mw`` by more than 1 uW, a missing input
and a group without change counts fail too.
