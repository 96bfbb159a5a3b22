..
   ----------------------------------------------------------------------
   017-power-gating.rst: clock gating chosen from the breakdown
   ----------------------------------------------------------------------

=======================================
Run 017: Clock Gating of Idle Registers
=======================================

The changes below come from lines of the breakdown of run 016 (release
1.1, sign-off's workload activity and extraction at TT). Each expected
saving was derived from these figures of that breakdown:

- A register whose content does not change still draws about 1.28 uW at
  TT through its clock pin (the tile's spare flops, the top's snapshot
  registers).
- ``adc_valid`` is high on 64.4% of the workload's cycles, and the
  samples on the other cycles are random, so every datapath stage of the
  tile computes a new random word on 35.6% of the cycles.
- The tile's products, adder trees and gradient draw about 3.3 mW on
  their data alone, besides their clock pins.

1 Expected savings
==================

.. table:: Changes and their expected savings at TT

   ====  ================================================  =====================  ===========
   Item  Change                                            Breakdown line         Expected
   ====  ================================================  =====================  ===========
   T1    Datapath stages (products, pair, sum, error,      products, adder        0.50 mW
         gradient, sign window) clocked only behind a      trees, gradient:
         valid word: 1,092 flops idle on 35.6% of cycles   registers
   T2    Input register written only on a valid word, and  products, adder        0.70 mW
         the history shifted behind a gate: no random      trees, slicers,
         word enters the products                          gradient: logic
   T3    Coefficient copies of a tap clocked only when     coefficient copies     0.23 mW
         its coefficient differs from them (384 flops)
   T4    Register bank's request and read registers        register bank          0.05 mW
         clocked on a change or a read (39 flops)
   A1    Statistics snapshot clocked on a snapshot         statistics             0.63 mW
         (512 flops)
   A2    Statistics counters clocked only on an error      statistics             0.28 mW
         word (640 flops idle on 35.6% of cycles)
   A3    Statistics read data clocked on a read and the    statistics             0.15 mW
         cycle after (128 flops)
   A4    Spine's register requests clocked on a change     lane spine             0.21 mW
         (184 flops)
   A5    Spine's lane read data clocked on a change        lane spine             0.15 mW
         (128 flops)
   ====  ================================================  =====================  ===========

Expected: the tile from 8.193 to about 6.7 mW (T1 to T4, 1.5 mW), the top
cells from 6.902 to about 5.5 mW (A1 to A5, 1.4 mW), and the array from
72.445 to about 59 mW. The clock tree's share below the new gates is not
counted in these figures.

The history does not show these figures ahead of the run. This file was
first committed in ``f7f8a23``, after the run that measured the changes,
which ran on a working copy that held the new RTL before it was committed
in ``89bf794``. Nothing in the repository dates the expected column
before the measured one.

2 Measured
==========

Sign-off's ``power`` check on the routed layouts of the gated RTL gave
6.600 mW for the tile (8.193 mW) and 4.923 mW for the top cells (6.902 mW),
so 57.723 mW for the array (72.445 mW), at TT. The flow runs to the routed
layout in about three minutes a level, so the changes were judged on
sign-off's own figure of the routed layouts; no power estimate at
placement was made. Both levels' layouts, and so these figures, are those
of release 1.2, whose breakdown (run 018) gives the measured side of each
item by unit.

.. table:: Expected and measured savings at TT, mW

   ==========  ===============================  ========  ========  ===============================
   Items       Units of the breakdown           Expected  Measured  Remark
   ==========  ===============================  ========  ========  ===============================
   T1, T2      input register and history,      1.20      1.168     the accumulators' logic gains
               product registers, multipliers,                      0.172 too, since the gradient
               adder trees, slicers, gradient,                      holds between valid words
               accumulators
   T3          coefficient copies               0.23      0.235     12 gates and comparators
                                                                    included
   T4          register bank                    0.05      0.043
   --          tile clock tree                  --        0.104     subtrees behind the gates
   --          tile hold buffers                --        -0.046    517 buffers, 236 before
   --          tile, the rest                   --        0.089     lane-level logic and repair
   A1 to A3    statistics                       1.06      1.064
   A4, A5      lane spine                       0.36      0.362
   --          top clock tree and trunk         --        0.574     1.974 to 1.400
   --          top, the rest                    --        -0.021    repair cells, decoder
   ==========  ===============================  ========  ========  ===============================

The tile saved 1.593 mW (19.4%) and the top cells 1.979 mW (28.7%), the
array 14.722 mW (20.3%). The gated items came within 0.04 mW of their
expected figures; the clock trees gave the rest, which the expected
figures had left out. The tile needed 281 more hold buffers, since its
gated branches reach their registers later than the free ones.
