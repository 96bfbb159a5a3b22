..
   ----------------------------------------------------------------------
   008-tile-first-signoff.rst: first whole sign-off of the lane tile
   ----------------------------------------------------------------------

======================================
Run 008: First Whole Tile Sign-off
======================================

The routed tile of run 003 went through the whole sign-off at commit
``02b40ce``, while the testbench was still changing. Layout, timing and
logic checks passed, and five checks failed.

.. code-block:: text

   FAIL  bench        13 of 14 items passed
         fail run/test=saturation: lane 1 tap 0 accumulator 524287 is not at its limit
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=reset_traffic: fails from seed2, ones: cycle 2: response 31b4 with no request
   FAIL  sdc          12 of 20 items passed
         fail input_delay/func: rst_n, scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns
   ERROR coverage     1 of 2 items passed
   ERROR record       runs/signoff.csv has no row for ffe_lane

The causes and fixes were these:

* The saturation run had been edited in mid-run and failed on the RTL as
  well. It passed once the bench's saturation targets were corrected.
* Every gate-level run failed at cycle 2 from random start states and from
  all ones. The bench judged ``cfg_tx`` before reset had acted, while the
  output registers still held their random start values. The bench now
  judges outputs only from the edge at which the top logic is in reset.
* The configuration gave port budgets only to the functional ports of the
  functional mode. The tile's entries are now ``adc_*`` first and ``*``
  after it for every port and both modes, since a later entry can only
  tighten an earlier one. The ``sdc`` check then passed alone (20 of 20).
* Coverage could not run while a bench run failed.
* ``record`` needs a row in runs/signoff.csv, which a run with ``--record``
  writes once the figures are final.

The figures that passed were these.

.. table:: Passing figures of the first tile sign-off

   ==========================  ==============
   Figure                      Value
   ==========================  ==============
   setup slack, func, SS       +24.7 ps
   hold slack, func, FF        +10.1 ps
   clock skew                  5.6 ps
   port registers from mean    2.1 ps
   clock slew, TT              24.9 ps
   power, workload             7.93 mW
   static drop                 0.333%
   router violations           0
   DRC, judged rules           0
   mutants, all / control      30 of 30, 18 of 20
   ==========================  ==============

The two surviving control mutants invert the reset value of a registered
tile input (``load_in`` and the register bank's ``request_valid``). Each
acts once, at the first edge after the tile's reset. The stray load copies
the presets, which hold the reset coefficients then, into accumulators that
already hold them. The stray read returns data while the decoder waits for
no read, and the decoder drops it. Neither reaches a port of the array, so
no test at the array's ports can catch them.
