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
