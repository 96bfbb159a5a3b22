..
   ----------------------------------------------------------------------
   026-flat-port-hold.rst: flat hold on the top's input-port paths
   ----------------------------------------------------------------------

==================================================
Run 026: Flat Hold on the Top's Input-Port Paths
==================================================

Release 1.3 (run 024) misses one held item: ``make flat-timing`` reads
hold at shift FF as 9.8 ps, on ``cfg_tx_ready`` into
``u_decoder.state[2]``, 0.2 ps under the 10 ps margin. The top alone reads
14.45 ps there. The change below comes from that line, and its expected
figures were written in this file and committed before the run that
measures them.

1 Cause
=======

Read on the build of commit ``7449e3a``, whose layouts are those of run
024:

- ``u_decoder.state[2]`` has 35.4 ps of setup at SS in functional mode
  after the top's timing ECO, and the input-port pass asks it for 19 ps of
  hold at shift FF, so it has room for about 6 ps more.
- The pass found none, because it prices all hold that the session has
  gained at 2.5 times in setup. The endpoint's 10.7 ps came from one
  BUFx2 hold buffer, shared with other paths, in the same session, so the
  pass saw 23.3 ps of setup left where the sign-off extraction reads 35.4.
- The small step that is left is a higher Vt of the endpoint's own
  driver, ``u_decoder._1675_`` (AO32x1, SLVT). The kit's delay tables give
  such a step 2.0 to 3.0 times at SS what it adds at FF (AO32x1 from SLVT
  to LVT at 10 ps and 0.8 fF: 2.0 ps at FF, 5.2 ps at SS), and the derates
  of 1.05 late and 0.95 early raise that to about 3.3. No driver step was
  taken in run 024 (0 cells resized at either level).

2 Change and its expected gain
==============================

.. table:: Change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   P1    The top's ECO ends with a second shift FF     flat hold at shift FF 9.8     ``u_decoder._1675_`` to LVT:
         session, which reads the setup guard again    ps, ``cfg_tx_ready`` into     its top hold 14.45 to about
         after the hold buffers of the first; its      ``state[2]``, with 35.4 ps    16.5 ps and its setup 35.4 to
         input-port pass prices a higher-Vt driver at  of setup at SS                about 29 ps; flat hold at
         3.3 times its hold gain, buffers at 2.5 as                                  shift FF 11 ps or more, then
         before                                                                      limited by
                                                                                     ``cfg_tx_data[1]`` (top 15.9
                                                                                     ps); top setup +20.2 ps and
                                                                                     hold 14.0 ps unchanged; the
                                                                                     tile unchanged
   ====  ============================================  ============================  ==============================

The same commit mends the regular pass for guarded endpoints, which
compared hold with an empty target and so took no step; no endpoint was
guarded in run 024 at either level, so that changes no layout of it.

3 First measuring run
=====================

``make all`` on commit ``c9215eb`` (P1, with the pass allowed to run in a
session where no endpoint misses the margin, which the first commit had
left out). The tile's ECO took the same 76 buffers and no resize, as
expected. The top's first three sessions took the same cells as in run
024, and the last shift session resized three drivers and added one
buffer:

.. code-block:: text

   u_decoder.state[2]      _1675_ AO32x1 SLVT to RVT   hold 14.82 to 19.35 ps   setup 35.38 to 18.41 ps
   u_decoder.cfg_tx_data[14] _1756_ AO32x1 LVT to RVT  hold 17.07 to 19.83 ps   setup 29.51 to 17.34 ps
   u_decoder.cfg_tx_data[15] _1759_ AO32x2 SLVT to LVT hold 17.06 to 18.78 ps   setup 32.23 ps before
   u_decoder.cfg_tx_last   BUFx2 SLVT before its pin   hold 18.72 to 27.01 ps   setup 41.81 ps before

The ECO's own check then failed setup at SS: 17.34 and 18.41 ps on the
two RVT steps, under the 20 ps margin. Their setup cost 3.75 and 4.4 times
their hold gain, against the 3.3 priced: the delay tables leave out the
driver's slower edge, which raises the flop's setup time at SS. P1 as
committed is not kept.

.. table:: Change and its expected gain (committed before the run)

   ====  ============================================  ============================  ==============================
   Item  Change                                        Breakdown line                Expected
   ====  ============================================  ============================  ==============================
   P2    P1 with a higher-Vt driver priced at 4.5      the two RVT steps above:      ``_1675_`` to LVT rather than
         times its hold gain, above the 3.75 and 4.4   setup 17.34 and 18.41 ps      RVT: ``state[2]`` top hold
         that the first run measured                                                 about 17 ps, setup about 25
                                                                                     ps; ``_1756_`` kept at LVT;
                                                                                     the ECO's checks pass (top
                                                                                     setup +20 ps or more, hold 14
                                                                                     ps); flat hold at shift FF 11
                                                                                     ps or more
   ====  ============================================  ============================  ==============================

4 Second measuring run
======================

``make all`` on commit ``6f5915b`` (P2), then ``make flat-timing`` and
``signoff run signoff/ffe_array.toml --only timing``. The tile's ECO took
the same 76 buffers again. At the top, the first three ECO sessions took
the same cells as in run 024, and the last shift session made three
changes:

.. code-block:: text

   u_decoder.state[2]        _1675_ AO32x1 SLVT to LVT   hold 14.82 to 16.57 ps   setup 35.38 to 28.8 ps
   u_decoder.cfg_tx_data[15] _1759_ AO32x2 SLVT to LVT   hold 17.06 to 18.79 ps   setup 32.23 to 25.4 ps
   u_decoder.cfg_tx_last     BUFx2 SLVT before its pin   hold 18.72 to 27.03 ps   setup 41.81 to 23.7 ps

.. table:: Expected against measured (P2)

   ==================================  ======================  ======================
   Figure                              Expected                Measured
   ==================================  ======================  ======================
   ``_1675_``                          to LVT                  to LVT
   ``state[2]`` hold at shift FF, top  about 17 ps             16.57 ps
   ``state[2]`` setup at SS, top       about 25 ps             28.8 ps
   ``_1756_``                          kept at LVT             kept at LVT
   top ECO checks                      pass                    setup +20.79 ps, hold
                                                               14.02 ps, PASS
   top sign-off timing                 +20.2 ps, 14.0 ps       +20.2 ps, 14.0 ps
   flat hold at shift FF               11 ps or more           11.8 ps, on
                                                               ``cfg_tx_ready`` into
                                                               ``cfg_tx_data[1]``
   other flat figures                  unchanged               func FF 12.0 ps, func
                                                               SS +30.6 / 26.9 ps,
                                                               shift SS 18.7 ps
   ==================================  ======================  ======================

The two LVT steps cost 3.8 and 3.9 times their hold gain in setup, within
the 4.5 priced, and the buffer 2.2 times, within its 2.5. Flat hold at shift FF now meets the 10 ps margin with 1.8
ps to spare, and P2 is kept for the next release run.
