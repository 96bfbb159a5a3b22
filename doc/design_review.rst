..
   ----------------------------------------------------------------------
   design_review.rst: faults found in the plan and their cover
   ----------------------------------------------------------------------

==================================
KOFU-FFE Design Review of the Plan
==================================

1 Findings
==========

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan. The table below lists each failing case, its
severity, the change to the design, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``) of ``ffe_array_tb``.

.. table:: Review findings

   ====  =====================================================  ========  ====================================================  =======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  =======================================
   R1    A frozen lane's gated registers keep old values        high      Every clock gate's enable includes the reset, and     bench ``test=reset_traffic``
         through a synchronous reset, and a preset on a                   the accumulator gate's enable includes                (reset in mid-traffic with lane 3
         frozen lane never loads.                                         ``adapt_load``.                                       frozen, defaults read back); the
                                                                                                                                four-state reset run
   R2    Samples dropped until the window fills never fill      high      The history fills from the first cycle after reset,   bench ``test=idle_adc`` and
         it, and ``cfg_rx_ready`` waiting for the window                  and ``cfg_rx_ready`` rises at a fixed edge (E4)       ``test=reset_traffic`` (request at E5)
         shuts out configuration while the ADCs are idle.                 whatever the samples do.
   R3    Without framing, a reset between a header and its      high      ``cfg_rx_first`` and ``cfg_rx_last`` frame every      bench ``test=framing``
         data word, or one short packet, shifts every later               request. A wrong length gives one error response
         packet.                                                          and decoding restarts at the next header.
   R4    Step code 11 with a full gradient overflows the        medium    Codes above 10 act as 10.                             bench ``test=saturation``
         20-bit accumulator, and the coefficient moves the
         wrong way.
   R5    A registered ``cfg_tx_ready`` repeats or loses a       medium    ``cfg_tx_ready`` drives the load enable of the        bench ``test=backpressure``
         response word.                                                   ``cfg_tx`` registers directly.
   R6    The PLL keep-out blocks the spine pins of lanes 1      medium    Tile spine pins keep off the outer 14 um and the      floorplan checks of both levels in CI;
         and 2.                                                           halo, and the keep-out stands 4 um off the south      top routed, no overflow (run 004)
                                                                          row.
   R7    Decisions per cycle counted from reset can never       low       The figure is counted from the first to the last      bench ``test=workload``
         reach 32.                                                        ``pcs_valid``.                                        (``FIGURE decisions_per_cycle``)
   R8    A sample paired with later words' errors makes the     high      The latency is counted to the last pairing,           bench ``test=workload`` and
         adaptation latency edge 9 at 8 taps, not 7.                      ``7 + floor((TAPS + 2) / 4)``, which is 10 at 12      ``test=valid_gaps`` (bit-exact against
                                                                          taps. No stage is added to the loop.                  the model's edge count)
   R9    A free bump phase lets a PLL bump's pad overlap        medium    One bump row on the keep-out's centre line, its       top grid check (same M7 to M8 vias at
         lanes 1 and 2, which then meet M8 with fewer vias.               centre between two bump columns.                      all eight tiles)
   R10   The requirements ask for a flat grid analysis.         medium    Partly taken. Sign-off sees tiles as loads at their   flat IR script, all grids solved at
                                                                          pins, and the project's own flat analysis adds the    once (run 012: 2.007% at 1.25 times
                                                                          levels' drops or solves all grids at once.            the workload's power)
   R11   Choosing ``TAPS`` to reach a cell count adds taps      not       The tap count is the sizing parameter that the        run 001 (cell count at each tap count)
         only to reach a size.                                  taken     requirements name, accepted from 6 to 12.
   S1    With ``e = y - d * L`` and an added step, each         high      The error is ``d * L - y``, so the update moves       bench ``test=convergence`` (mean error
         coefficient moves with the error and adaptation                  against the gradient.                                 of a lane with intersymbol interference
         diverges, while a model of the same equations                                                                          falls)
         agrees with the RTL.
   S2    The tail of a request cut by a reset can hold a word   high      ``cfg_rx_first`` marks headers. After reset, words    bench ``test=framing`` (tail with a
         that decodes as a valid header, and it executes.                 without it are dropped.                               header-like word after a reset)
   S3    A response cut by a reset merges with the next         medium    ``cfg_tx_first`` marks every status word. The         bench ``test=framing`` (monitor runs
         response at the fabric.                                          fabric drops a partial response when it sees one,     through reset)
                                                                          and requests outstanding at reset get none.
   S4    Four errors of -128 with negative samples give a       medium    The error saturates symmetrically to -127 .. +127,    bench ``test=saturation``
         gradient of +512, which wraps in 10 bits.                        so the gradient stays within -508 .. +508.
   ====  =====================================================  ========  ====================================================  =======================================

2 Release 1.1
=============

The plan for release 1.1 (spare cells, the metal revision register and the
ECO stages) was reviewed once more, by one reviewer with the requirements
and the plan. The table below lists the findings in the same form. Run 014
is the release sign-off and run 015 the rehearsal of a metal-only ECO.

.. table:: Review findings of release 1.1

   ====  =====================================================  ========  ====================================================  ======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  ======================================
   E1    Sixteen x1 clusters raise the tile's utilization at    high      Spares count as cells. The core is sized from the     tile floorplan check in CI (54% +- 1
         placement start from 54.5% to about 55.3%, outside               scan netlist plus the spares, so the start stays at   point with the spares placed); die
         the floorplan check's 54% +- 1 point, so every CI run            54% inside the unchanged 64.8 um outline.             area goal in sign-off (run 014)
         fails.
   E2    A timing ECO that repairs to the 10 ps hold margin on  high      ECO stages run only when asked. The timing ECO        release sign-off of both levels (run
         every build adds buffers at the top's +5.0 ps                    repairs given endpoints or stated margins, by sizing  014); the rehearsal signed off with
         shift-FF endpoint, so even a metal-only revision                 and buffers in a base-layer release and by spares     ``[frozen]`` keeping the base layers
         changes the top's base layers.                                   alone in a metal-only one. Its first use is the       (run 015)
                                                                          thin shift-FF hold of release 1.1's base flow.
   E3    A polarity fix that moves every load of a flop's QN    medium    The change-list script moves no scan-in,              chain walk and shift simulation on the
         net to a spare inverter also moves the next flop's               scan-enable or clock pin unless the list names it.    rehearsal's ECO netlists, and a bad
         SI, and no check sees the chain gain an inversion.               Every ECO netlist gets the chain walk and the shift   list that moves an SI pin seen to fail
                                                                          simulation with the stated inversions.                them (run 015)
   E4    A 4 x 4 grid of clusters leaves points 15 um from a    medium    Clusters on a 12 um staggered grid over the whole     spare map and worst distance (11.2 um)
         spare, and a gate moved there on the tile's worst                tile, since the products and adder trees spread       in the specification, section 7.3;
         path costs 22 to 30 ps at SS, which a metal-only                 over it. The setup cost per micron at SS is stated    ``make move-cost`` (5.2 ps a micron,
         change can't buffer away.                                        (about 5.2 ps), and the ECO stage reports the slack   run 014); slack before and after in
                                                                          at every register input that a list rewires.          the rehearsal's record (run 015)
   E5    Sign-off and the levels check read the tile's final    medium    An ECO is a build variant whose final stage is the    the top's ECO sign-off on the tile's
         views, so a tile ECO written as a new database is                ECO database, with its own GDS, views and SPEF, and   ECO views, and flat timing of the ECO
         judged through the old tile, and a flat hold miss                the top's ECO variant reads them. Flat timing in      array in both modes at SS and FF (run
         goes unseen.                                                     both modes at SS and FF judges every ECO.             015)
   ====  =====================================================  ========  ====================================================  ======================================

3 Release 1.2
=============

The findings on the plan for release 1.2, which lowers the workload power
and keeps the function, are listed below in the same form.

.. table:: Review findings of release 1.2

   ====  =====================================================  ========  ====================================================  ======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  ======================================
   P1    A gate on the coefficient copies whose enable lacks    not       The locked row only lets the project list a bench     the locked bench on RTL in CI
         the copies' one-cycle delay lets a preset loaded on a  taken as  item, and nothing is pending unless the project's     (sign-off's ``lock``, ``design`` and
         frozen lane reach the accumulators and never the       stated    own list names it, so the case fails the bench. A     ``bench`` checks) and on the netlists
         copies. Taken as marking every bench item pending,               listed bench item keeps the release from sign-off.    (``gatesim``); release sign-off with
         the locked pending row ``*`` would then let the bench                                                                  no bench item listed
         pass.
   P2    The plan held every register value and locked release  medium    ``METAL_REV`` is the one register value that          bench ``test=registers`` with
         1.1's bench and model, yet raised ``METAL_REV`` to               changes. The locked top model takes it from its       ``METAL_REV_VALUE`` at 0x0200; the
         0x0200, so ``test=registers`` reads 0x05 and expects             ``METAL_REV_VALUE`` define, so the bench is given     four-state reset run, which reads 0x05
         the model's 0x0100.                                              0x0200 by the define and no locked file changes.
   P3    Power recovery after routing on paths above the        medium    Recovery is timed at SS with the 5% derate on         release sign-off of both levels and
         flow's 10 ps margin, which is the hold margin, takes             sign-off's extraction, and keeps setup at +20 ps      ``make flat-timing`` in both modes at
         a +35 ps path to about +10 ps, below the +20 ps that             plus the gap between the flow's timing and            SS and FF, against +20 ps of setup and
         the release holds. Timed at TT or without the derate,            sign-off's. Hold at FF and flat timing are checked    10 ps of hold
         it can leave negative slack at SS.                               again after it.
   P4    Removing copy or product flops shortens the scan       low       Behaviour is held unchanged in functional mode only.  ``make scan-shift-ffe_lane``,
         chains and can flip their inversion, which follows               The chain lengths and inversions are derived again    ``scan-shift-ffe_array`` and the top's
         the parity of their SDFH count, so release 1.1's                 and stated in the specification and the integration   chain walk on the release;
         chain lengths and inversions fail the shift                      notes.                                                ``eco-chains-LEVEL`` and
         simulation and the chain walk.                                                                                         ``eco-shift-LEVEL`` on the rehearsal's
                                                                                                                                ECO netlists
   P5    The power figures did not add up at two decimals (8 x  low       Run 014's figures are restated from sign-off to       goals on ``power_mw`` in both levels'
         8.19 against 65.57, and 72.44), so a goal of 65.2 mW             three decimals: 72.445 mW for ``ffe_array``, which    sign-off (``goals`` check); breakdown
         allowed a cut of 9.99%, and the array's figure was               holds the eight tiles, and 8.193 mW for the tile.     table in the release's run record
         tied to no level.                                                The goals are 65.20 mW and 7.37 mW on each level's
                                                                          ``power_mw``, and 6.21 mW for the top cells from the
                                                                          project's breakdown.
   ====  =====================================================  ========  ====================================================  ======================================

Release 1.2 made no power recovery after routing (specification, section
10.4), so P3's rule had nothing to judge; its covering checks ran on the
release all the same. No flop was removed either, and the derived chains
of P4 kept release 1.1's lengths and inversions.

4 Release 1.3
=============

The findings on the plan for release 1.3, the 5.0 GBd grade at 0.800 ns
with the testbench held, are listed below in the same form.

.. table:: Review findings of release 1.3

   ====  ========================================  ========  ================================================  ================================
   Id    Failing case                              Severity  Fix                                               Covered by
   ====  ========================================  ========  ================================================  ================================
   S1    The grid is held while the current        low       Release 1.2's drops (tile 0.313%, top 0.929%,     sign-off ``ir`` at both levels
         rises; the plan gave no measured drop of            flat 1.619% at 1.25 times) scaled to the goal     and ``make flat-ir`` at 1.25
         release 1.2, so the scaled drops read               power give about 0.40%, 1.20% and 2.10%.          times the workload power, run
         0.57%, 2.18% and 3.44% flat.                        Measured in run 027 at 0.800 ns: tile 0.341% and  027
                                                             top 1.169% at the workload's power in sign-off,
                                                             and 1.987% flat at 1.25 times it (88.982 mW).
   S2    The energy goals were derived from        medium    Goals 8.54, 74.70 and 6.37 mW derived from run    ``goals`` at both levels; ``make
         figures that the plan did not state, and            018's 6.600, 57.723 and 4.923 mW times 1.25 /     power-breakdown`` for the top
         the slower grade's power was never                  1.0625 times 1.10 (specification, section 11.6).  cells; run 027 for 0.941 ns
         checked.                                            Met in run 027: tile 8.148 mW, array 71.185 mW,
                                                             top cells 6.003 mW; at 0.941 ns, scaled from
                                                             sign-off's split, 6.932 and 60.560 mW against
                                                             7.37 and 65.20 mW.
   S3    A breakdown at placement with ideal       medium    The breakdown is taken after clock tree           ``make timing-breakdown``,
         clocks hides a gate's enable and skew.              synthesis with propagated clocks (run 020), and   tables of runs 020 and 027
                                                             every change was judged there or after routing
                                                             (runs 021, 022).
   S4    The ``cfg_`` budget ignored the 20 ps     low       282 ps stated after the margin (specification,    top sign-off ``slack`` at 0.800
         margin, and ``cfg_tx_ready`` drives the             section 11.2). ``cfg_tx_ready`` and the ``cfg_``  ns; the locked bench's
         output load enable.                                 outputs are path groups; the receive buffer       back-pressure runs; ``make
                                                             lands words straight from the pins and            cfg-proof``
                                                             ``cfg_tx_ready`` only selects between
                                                             precomputed values (run 022). Top setup at SS
                                                             +20.2 ps in sign-off (run 027); the ``cfg_``
                                                             paths' hold at shift FF and setup at SS leave
                                                             each other only a few picoseconds, and flat
                                                             timing reads their hold about 5 ps lower (11.8
                                                             ps at least, run 027, after run 026's change).
   S5    Release 1.2's core was at 54.4%, so the   low       The first 0.800 ns synthesis was checked against  tile floorplan check in CI; die
         scan netlist could grow only about 1%               about 2,230 um2 at placement start: 2,167.4 um2   area goal; run 020
         before the floorplan check fails.                   with scan and 49.8 um2 of spares (run 020). The
                                                             core grew inside the 64.8 um die to hold 54%. At
                                                             release the tile's utilization at placement
                                                             start is 54.5% with the spares (check_tile), and
                                                             the die area 4,199 um2.
   ====  ========================================  ========  ================================================  ================================

5 Release 1.4
=============

The findings on the plan for release 1.4, which signs off the 4.25 GBd
grade beside the 5.0 GBd grade on the layout of release 1.3, are listed
below in the same form.

.. table:: Review findings of release 1.4

   ====  =====================================================  ========  ====================================================  ======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  ======================================
   G1    A grade configuration that shares the level's design   high      Each grade has its own design description, equal to   ``make signoff-ffe_lane_4g25
         description runs every bench at its core clock of                the level's but for the core clock's period and       signoff-ffe_array_4g25`` (``power_mw``
         0.800 ns. The 4.25 GBd grade's power and static drop             target of 0.941 ns, for the base build and for each   goals, ``ir``, ``timing`` targets),
         are then the faster grade's (8.148 and 71.185 mW                 ECO variant (``make grade-designs``; specification,   run 030; ``grades-ffe_lane`` and
         against goals of 7.37 and 65.20 mW), and the clock               section 12.1).                                        ``grades-ffe_array`` of ``make test``
         target of 0.800 ns is met in no mode.
   G2    The top counts every tile copy with the power and      high      ``ffe_array_4g25`` reads the report of                ``levels`` and ``power_mw`` of
         verdict of one tile run, and reads ``ffe_lane``'s by             ``ffe_lane_4g25``, for the base build and the ECO     ``ffe_array_4g25`` in ``make
         default. ``ffe_array_4g25`` then draws about 8 x                 variant, and make signs off each grade's tile before  signoff``, run 030
         8.148 + 5.1 = 70.3 mW against its goal of 65.20 mW               its top. The array is expected at about 60.6 mW.
         even with G1 fixed, and its levels check follows the
         0.800 ns tile.
   G3    ECO variants named ``ffe_lane-eco`` and                medium    The run name, the output folder and the rows of       ``make eco-rehearsal``, whose ECO
         ``ffe_array-eco`` in both grades make the record                 runs/signoff.csv carry the grade                      variants are signed off in both
         check compare 0.941 ns figures with 0.800 ns rows                (``ffe_lane_4g25-eco``, ``ffe_array_4g25-eco``). The  grades, run 031
         (the period 17.6% off, setup 0.14 ns off against                 release run records the rows of the new names.
         0.019 ns allowed), and the two grades empty each
         other's output folder.
   G4    The tile has no ``test_mode`` or ``scan_clk``, so a    medium    Capture is judged at the top with the tiles linked,   ``make scan-capture``, ``make
         capture run of the tile compares a stimulus with                 over several seeds, with the share of changed flops   scan-enable-ffe_lane
         itself. At the top a wrong scan enable shows only                stated. A structural check requires every scan        scan-enable-ffe_array``, each seen to
         where a flop's data and scan inputs differ, and a                flop's scan enable and every clock gate's test        fail on the bad netlist (``make
         gated flop takes no edge in either run, so a bad                 enable to come from the ``scan_en`` tree alone. The   scan-capture-bad scan-enable-bad``),
         netlist can pass by chance.                                      bad input ties an ungated flop's scan enable to       run 030
                                                                          ``test_mode``, with its data and scan inputs made to
                                                                          differ.
   G5    The shift constraints bound ``rst_n`` to 800 ps too,   low       constraints/core_clock.sdc sets the period, and the   ``make check-handoff-sdc`` in both
         so the slower grade would sign off shift with the                ``rst_n`` bound follows it in both modes. The slower  grades; ``make flat-timing-941`` in
         faster grade's bound (787 against 928 ps flat), its              grade's sign-off, flat timing, hand-off SDC and       both modes at SS and FF
         hand-off SDC and the integration notes would disagree            power tables set ``CORE_PERIOD_PS`` instead of
         by 141 ps, and a flat timing that edits the period               editing a file.
         into the files stops matching once the period has one
         source.
   ====  =====================================================  ========  ====================================================  ======================================

6 Release 1.5
=============

The findings on the plan for release 1.5, a base-layer release that orders
the scan chains by clock gate and gives the tile's inputs hold budgets from
the routed top, are listed below in the same form.

.. table:: Review findings of release 1.5

   ====  =====================================================  ========  ====================================================  ======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  ======================================
   H1    One SDC minimum serves both corners. A tile control    high      Each group's minimum is the earliest arrival that     ``make tile-budgets`` (minimum side at
         input that the routed top reaches 50 ps after the                the routed top gives it over every instance, both     SS and FF in both modes) and ``make
         mean clock at FF gets a 40 ps budget and has 14 ps of            modes and both corners, less 10 ps (specification,    test-tile-budgets`` (a sample budget
         hold slack at FF, so repair adds nothing, but the                section 6). The layout's hold repair has both         of 60 ps fails); tile sign-off hold at
         tile's skew grows about 1.9 times to SS and the same             corners loaded, and the tile's timing ECO reads       SS; ``make flat-timing`` and ``make
         path has -2.2 ps there, since the tile's repair after            hold at SS in both modes as well as at FF.            flat-timing-941`` at SS and FF; runs
         routing and its timing ECO read hold at FF only.                                                                       032 and 033
   H2    ``METAL_REV`` is set by the ``VALUE`` parameters of    low       The ``VALUE`` parameters give 0x0400, the bench's     Bench register run on the RTL and both
         the ``metal_rev_bit`` instances. A release that                  define and the four-state reset run follow, and the   netlists (sign-off ``bench``,
         changes no RTL keeps reading 0x0300 on a new base                commit gives the reason.                              ``equiv``); ``make reset-x-netlist``;
         layer, and a bench given 0x0400 fails its register                                                                     run 033
         run.
   H3    ``make signoff`` requires the final DEF and netlist    low       The release run compares the build with a build of    ``make kept-layout`` in the release
         to be byte-equal to release 1.3's, so the release run            release 1.4 (``841e64a``) at the same thread count    run, and ``make kept-layout-bad``
         of a new base layer can't be clean, and nothing                  on die and core outline, pins, grid straps and        (a moved pin, spare and strap fail);
         checks that pins, outline, grid and spares are kept.             vias, and spare cells (specification, section         run 033
                                                                          13.6). ``make same-layout`` stays as the proof of
                                                                          release 1.4.
   H4    The plan gave 729 cross-gate links per tile chain,     low       729 is the tile's total. Every link of each chain is  ``make hold-cause`` and ``make
         which exceeds the tile's 2,053 links, and left 141               classed as within one gate, between two gates, or     hold-cause-ffe_array`` (classes must
         links in neither class. It gave 125 ps of unshared               touching an ungated or spare flop, summing to the     sum to the link count, a broken chain
         tree as the skew's cause, which the FF tree (109 to              level's link count, and the skew is stated as         fails), before on release 1.4's
         121 ps) can't give.                                              measured (6.5 ps nominal, the rest derate).           layout and after; runs 032 and 033
   ====  =====================================================  ========  ====================================================  ======================================

H1's check failed in the release run on one group: the routed top reaches
``u_lane2/rst_n`` 1.1 ps before the tile's minimum budget of 38 ps, since
the budgets were taken from a top of run 032 whose east pins had moved.
The top's own hold there and flat hold at FF are met, and the miss was
listed as pending (run 033). Release 1.6 closes it (section 7, J1).

7 Release 1.6
=============

The findings on the plan for release 1.6, which keeps release 1.5's tile
and builds new top base layers that meet the tile's budgets and draw less
power in the top cells, are listed below in the same form.

.. table:: Review findings of release 1.6

   ====  =====================================================  ========  ====================================================  ======================================
   Id    Failing case                                           Severity  Fix                                                   Covered by
   ====  =====================================================  ========  ====================================================  ======================================
   J1    Deriving every tile minimum budget again from a        high      The tile keeps release 1.5's budgets, constraints     ``make tile-budgets`` in the release
         routed top, less 10 ps, changes the tile's                       and layout, byte-equal to a build of ``9b66c0b``.     run, every group passing with its
         constraints, so the tile is rebuilt. A rebuild on                The top's hold repair and timing ECO time the tiles   least margin per mode and corner
         new budgets alone moved the tile's reference register            by budget views, whose input hold checks carry each   (+14.7 ps at the least); ``make
         by 6.2 and 11.0 ps (FF and SS, run 032), so groups at            budget, at SS and FF in both modes, so the repairs'   kept-layout`` compares the tile's
         +14 to +16 ps would fall to 10 ps and fail again.                margins (10 and 14 ps) stand above it                 final DEF and netlist with the
                                                                          (specification, section 14.1).                        9b66c0b build; runs 036 and 037
   J2    A clock gate on the decoder's packet buffer whose      medium    The enable comes from the decoder's own registers     Top sign-off setup at SS at 0.800 ns
         enable includes the read-return valids would meet the            alone: reset, or the state register at ``COLLECT``    (the gate's enable +318.3 ps, the
         gate's earlier clock and larger setup and end near               or ``WAIT``. ``read_valid`` stays the D-side          buffer's D pins +134.4 ps); the locked
         -60 ps at 0.800 ns.                                              select. The expected saving counts every cycle in     bench, ``make cfg-proof`` and
                                                                          those states (0.145 mW at 0.800 ns).                  ``cfg-proof-bad``; the breakdown
                                                                                                                                before (run 035) and after (run 037)
   J3    The tile's goals at release 1.5's figures leave 0.5    medium    The tile is not rebuilt (J1), and its goals are       Tile sign-off power in both grades in
         and 0.1 uW on a tile that a rebuild with new budgets             release 1.4's ceilings (8.148 and 6.924 mW).          the release run (run 037)
         could move by its clock tree, so passing was chance.
   J4    Run 033 wrote the tile's breakdown at 0.800 ns only    low       The breakdown writes every table before it fails on   Breakdown tables of ``9b66c0b`` (run
         and none of the top, so the cause of the top cells'              a goal, and ran on release 1.5's sign-off of all      035, from run 033's sign-off) and of
         rise and release 1.5's columns had no source.                    four configurations.                                  the release (run 037)
   ====  =====================================================  ========  ====================================================  ======================================
