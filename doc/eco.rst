..
   ----------------------------------------------------------------------
   eco.rst: metal-only change lists, variants and their judging
   ----------------------------------------------------------------------

====================================
KOFU-FFE Metal-Only ECO Procedure
====================================

1 Function
==========

A metal-only ECO rewires the routed database of one level and leaves its
base layers as they are. ``flow/eco/functional.tcl`` reads a change list,
applies it to a copy of the level's final database, re-routes the touched
nets and writes the database, DEF and netlist of an ECO variant. Every
cell keeps its master, place and orientation, so spare cells and the
``metal_rev_bit`` tie pairs carry the whole change.

The variant of an ECO named by its folder in tests/cases is built under
``BUILD/eco/NAME`` with the layout of a build folder of its own. The base
rules then make its GDS, views, hand-off SPEF and SDC, and its flat timing,
from that folder. The top's variant is timed, merged and signed off with
the tile's ECO views. A level without a change list keeps its base layout
and is judged again with the other level's ECO views.

The case folder holds the files in the table below.

.. table:: Files of an ECO case

   ==========================  ==============================================================
   File                        Content
   ==========================  ==============================================================
   ``ffe_lane.eco``            Change list of the tile
   ``ffe_array.eco``           Change list of the top
   ``*.patch``                 RTL changes, applied with ``patch -p1`` to a copy of rtl/
                               in name order
   ``bench.defines``           Defines of the variant's benches, one a line, the tile
                               model's first, since the tile's own bench takes that one alone
   ``bad_si.ffe_lane.eco``     A list that moves a scan input
   ``bad_move.ffe_lane.eco``   A list that moves a cell
   ==========================  ==============================================================

The variant's sign-off runs the level's configuration with ``-D
variant=eco -D eco=NAME``, which includes ``signoff/LEVEL.eco.toml`` in
place of ``signoff/LEVEL.base.toml``. Its ``[frozen]`` table starts from
the base DEF and keeps the base layers, placement, clock tree, ports,
pins, pin order and outline.

2 Change list
=============

A change list has one command a line. A ``#`` starts a comment, and blank
lines are skipped. Names are written as in the DEF (``u_csr.csr_rdata\[10\]$_SDFF_PP0_``).
The commands are listed in the table below.

.. table:: Change list commands

   =====================================  ==============================================================
   Command                                Action
   =====================================  ==============================================================
   ``net NAME``                           Creates an empty net, whose name must be new to nets and cells
   ``connect INSTANCE/PIN NET``           Cuts the pin from its net and joins it to NET
   ``disconnect INSTANCE/PIN``            Cuts the pin from its net
   ``tie INSTANCE/PIN low|high``          Joins an input to the tie net of its spare cluster, or of the
                                          nearest cluster for any other cell
   ``retie INSTANCE high|low``            Moves a ``metal_rev_bit`` wrapper's bit to its other tie cell
   ``scan INSTANCE/PIN``                  Names a scan input, scan enable or clock pin that may move
   =====================================  ==============================================================

Only a spare cell (``spare_<region>_<n>_<cell>``) may have its output
joined to a net, since any other output already drives its own function.
A cell, pin or net that the list names must exist.

3 Checks of the script
======================

The script stops with ``eco: FAIL`` and writes no database in the cases
below.

.. table:: Failures of the change list script

   ======================================================  ===========================================
   Case                                                    Reason
   ======================================================  ===========================================
   A cell moved, resized, added or removed                 Base layers change
   A scan input, scan enable or clock pin on another net,  The chains or the clock tree change without
   or its net with another driver, and the list doesn't    the author having said so
   name the pin with ``scan``
   A router violation after the re-route                   The layout is not clean
   A touched net with pins but no wire                     The net is open
   ======================================================  ===========================================

``ECO_ALLOW_BASE=1`` adds the commands ``move INSTANCE DX DY`` (in um) and
``resize INSTANCE MASTER`` and lets base-layer changes and router
violations through. It exists only to show that sign-off's ``[frozen]``
check fails such a layout.

4 Report
========

``eco.rpt`` in the variant's reports folder lists the spare cells used, the
nets re-routed, the pins named with ``scan``, every change with its list
line, the worst setup and hold slack before and after at SS and FF on the
layout tool's extraction, and the slack of every register input that the
list rewired.

5 Judging
=========

An ECO is judged by the targets in the table below, all run by ``make
eco-rehearsal ECO=tests/cases/NAME``.

.. table:: Judging steps of an ECO variant

   ==========================  ====================================================================
   Target                      Check
   ==========================  ====================================================================
   ``eco-signoff-ffe_lane``    Sign-off of the tile variant, with ``[frozen]`` against the base DEF
                               and equivalence with the changed RTL's synthesis
   ``eco-signoff-ffe_array``   Sign-off of the top variant on the tile's ECO views, with its
                               ``[frozen]``, equivalence and levels check
   ``eco-signoff-LEVEL_4g25``  The same two sign-offs in the 4.25 GBd grade's configurations,
                               the top reading the tile variant's run of that grade
   ``eco-flat-timing``         Flat timing of both ECO layouts, both modes at SS and FF, at
                               0.800 and 0.941 ns
   ``eco-chains-LEVEL``        Chain walk of the ECO netlists, whose lengths and inversions must
                               equal those of the base netlists
   ``eco-shift-LEVEL``         Shift simulation of the ECO netlists with the base's chain figures
   ``eco-bad-si``              A list that moves a scan input must fail both chain checks
   ``eco-bad-unnamed-si``      The same list without its ``scan`` line must stop the script
   ``eco-bad-base``            A list that moves a cell must stop the script
   ``eco-bad-move``            The same list with base changes allowed must fail ``[frozen]``
   ==========================  ====================================================================

``eco-frozen-LEVEL``, ``eco-equiv-LEVEL`` and ``eco-levels`` run one
sign-off check alone while a list is written.

A level without a change list leaves ``[frozen]`` nothing to judge, and
sign-off stops on it (``frozen.start is the final layout itself``). Every
metal-only change raises ``METAL_REV``, so the top always has a list. A
tile without one is unchanged, and its release sign-off and views stand.
``ECO_SIGNOFF_ONLY`` can name the other groups for such a level, which
gives SIGNOFF PARTIAL, not a sign-off.

A variant's run name carries its grade (``ffe_lane-eco``,
``ffe_array-eco``, ``ffe_lane_4g25-eco``, ``ffe_array_4g25-eco``), and
each runs in its own folder, build/eco/NAME/signoff/CONFIG, so neither
grade empties or overwrites the other's report or rows. The variants'
sign-offs in ``make eco-rehearsal`` run with ``--record`` (``ECO_RECORD``),
since ``runs/signoff.csv`` has no rows for a variant's name before its
first rehearsal. Without them the tile's ``record`` check fails, and the
top's ``levels`` check with it.
