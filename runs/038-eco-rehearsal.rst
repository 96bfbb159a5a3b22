..
   ----------------------------------------------------------------------
   038-eco-rehearsal.rst: metal-only ECO rehearsal on release 1.6
   ----------------------------------------------------------------------

==========================================
Run 038: Metal-only ECO Rehearsal, 1.6
==========================================

``make eco-rehearsal SIGNOFF_JOBS=14 THREADS=8`` ran in run 037's checkout
of commit ``134c514`` after run 037 had ended, alone on the machine, in 51
minutes. It renewed the rehearsal case ``tests/cases/eco_sat_sticky`` on
release 1.6's base layers: the tile's change list (sticky saturation
flag) and the top's ``METAL_REV`` change from 0x0500 to 0x0501. The
figures of every check are in the case's notes.

A first attempt in the same checkout did not count. Two rehearsals were
started there by mistake, one at 4 threads and one at 8, and they ran at
once, beside the end of run 037, on the same output folders, so that
sign-off refused a second run in one folder. Both were stopped, the
variant's build folder was removed, and the variant's rows of
runs/signoff.csv were set back to their committed values before this run.
The base layouts were not rebuilt by the attempt (their files kept run
037's times).

.. code-block:: text

   PASS eco-views, 116 s
       eco: 19 changes, 6 cells used, 14 nets rerouted, 0 router violations
       eco: ss setup 31.6 ps, hold 20.9 ps after, 31.6 ps and 20.9 ps before
       eco: 2 changes, 1 cells used, 2 nets rerouted, 0 router violations
       eco: ss setup 22.1 ps, hold 34.6 ps after, 22.1 ps and 34.6 ps before
   PASS eco-signoff-ffe_lane, 631 s
       SIGNOFF PASS ffe_lane-eco: 28 passed
   PASS eco-signoff-ffe_array, 909 s
       SIGNOFF PASS ffe_array-eco: 31 passed
   PASS eco-signoff-ffe_lane_4g25, 469 s
       SIGNOFF PASS ffe_lane_4g25-eco: 28 passed
   PASS eco-signoff-ffe_array_4g25, 795 s
       SIGNOFF PASS ffe_array_4g25-eco: 31 passed
   PASS eco-flat-timing, 48 s
       flat_timing: func SS setup 27.4 ps, hold 30.2 ps, PASS
       flat_timing: shift FF hold 14.0 ps, PASS
       flat_timing at 0.941 ns: func SS setup 168.4 ps, hold 30.2 ps, PASS
   PASS eco-chains-ffe_lane, eco-shift-ffe_lane, eco-chains-ffe_array,
        eco-shift-ffe_array: every chain as in the base layout, shift passes
   PASS eco-bad-si: chains differ, 256 of 256 bits of chain 0 wrong
   PASS eco-bad-unnamed-si: refused, held pin load_in$_SDFF_PP0_/SI
   PASS eco-bad-base: refused, line 51, move changes the base layers
   PASS eco-bad-move: 5 router violations, frozen 5 of 7 items, SIGNOFF FAIL
   eco-rehearsal: 14 passed, 0 failed

Every variant's ``frozen`` check passed 7 of 7 items, and its ``equiv``
check 5 of 5 (tile) and 6 of 6 (array). The tile variant's setup is
+37.5 ps (base +36.7 ps) and its hold +14.0 ps; the array variant's
figures equal the base's (+23.0 and +14.0 ps; +164.0 ps at 0.941 ns).
The tile's change list, cells and timing equal run 034's, since the tile's
base layout is release 1.5's byte for byte.
