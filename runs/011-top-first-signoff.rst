..
   ----------------------------------------------------------------------
   011-top-first-signoff.rst: first whole sign-off of the array
   ----------------------------------------------------------------------

=====================================
Run 011: First Whole Array Sign-off
=====================================

``make signoff`` ran from a clean checkout of commit ``ec2e8f8``. It rebuilt
both levels, signed off the tile (PASS, 388 s with its flow) and then the
top, and ran the project's own checks. The top passed 29 checks and failed
one, and flat timing failed in shift mode.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 16 crossings with no [[crossing]] entry:
              scan_in[15] (asynchronous) to u_lane7.scan_in[1] (core_clk)
   SIGNOFF FAIL ffe_array (not signed off): 29 passed; failed: crossings

   flat_timing: shift SS FAIL, setup 938.3 ps, hold -17.4 ps
        top only   -17.4 ps  cfg_tx_ready -> u_decoder.index[1]/D

The scan inputs carry a setup false path in functional mode, so sign-off
takes them as asynchronous, and the tiles' scan pins are opaque at the
top, where ``scan_en`` holds the scan muxes. They are now listed as a
static crossing in functional mode with that reason.

Flat timing counts the port budgets from the mean clock arrival of all
the array's registers, and sign-off at the top from the top's own. The
tiles' registers were balanced 40 ps ahead of the top's (run 005), so the
array's mean lay about 34 ps before the top's, and an input with a minimum
delay of 0 reached the top's registers that much earlier. The band buffers
of run 010 now give the sample ports the hold that the lead was for, so the
lead is 0.

.. table:: Top with and without the tile lead

   ==============================  ===========  ===========
   Figure                          Lead 40 ps   Lead 0
   ==============================  ===========  ===========
   sign-off setup, func SS         +78.7 ps     +98.3 ps
   sign-off hold, worst            +8.8 ps      +5.0 ps
   flat hold, func FF              --           +7.8 ps
   flat hold, shift SS             -17.4 ps     +10.6 ps
   flat hold, shift FF             --           +4.0 ps
   ==============================  ===========  ===========

The rest of the top's figures from this run: power 70.5 mW on the
workload, 9,901 cells at synthesis, die area 59,346 um2, DRC clean on 124
of 620 windows, IR within the top's share, levels passed on the tile's run.
