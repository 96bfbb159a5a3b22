..
   ----------------------------------------------------------------------
   specification.rst: function, pipeline, clocking and floorplan
   ----------------------------------------------------------------------

======================================================
KOFU-FFE Receive Equalizer Array Specification
======================================================

1 Design
========

KOFU-FFE is the receive DSP of a backplane switch chip. It equalizes eight
NRZ lanes in ASAP7: at 5.0 GBd with a core clock of 1.25 GHz, and at
4.25 GBd with 1.0625 GHz on the same layout (sections 11 and 12). Every
clock, each lane takes four 6-bit ADC samples and gives four decisions,
with no stalls. The array holds eight instances of one hardened lane tile
(``ffe_lane``, instances ``u_lane0`` to ``u_lane7``) and the top logic
(``ffe_array``). It has no memories and no macros. Ports and registers are
given in the interface document (KOFU-FFE Receive Equalizer Array
Interface).

Each lane is a block-parallel feed-forward equalizer of ``TAPS`` taps with a
sign-data LMS update. The error reaches the update a fixed number of cycles
late and each update sums the gradients of all four phases, after the
delayed, relaxed look-ahead LMS of Shanbhag and Parhi, "Relaxed Look-Ahead
Pipelined LMS Adaptive Filters and Their Application to ADPCM Coder" (IEEE
Trans. CAS-II, 1993), section III. The delay keeps the accumulator loop to
one register.

The parameters below are set in the package ``ffe_pkg``.

.. table:: Design parameters

   ===============  ============  ===========================================================
   Parameter        Value         Meaning
   ===============  ============  ===========================================================
   ``TAPS``         12            taps per phase, allowed 6 to 12, set by trial synthesis
   ``CURSOR``       1             tap of the main cursor in the default coefficients
   ``HIST``         TAPS-1        samples kept from earlier words
   ``WIN``          TAPS+3        samples in one word's window
   ``FILL_WORDS``   (TAPS+2)/4    valid words before the window is filled, integer division
   ===============  ============  ===========================================================

The RTL is frozen. From the freeze on, a change of the RTL needs a reason
from a report, a review or a failing test, named in its commit.

2 Lane function
===============

2.1 Samples and window
----------------------

Sample ``x[m]`` is the m-th sample of the lane, and word ``n`` holds samples
``x[4n]`` to ``x[4n+3]``. The window of word n is ``W[j] = x[4n + j - HIST]``
for ``j`` from 0 to ``WIN - 1``. The history advances only on a valid word
and holds 0 after reset. The window of a word is filled when at least
``FILL_WORDS`` valid words entered the history before it. A word whose
window is not filled gives no decision, no error word and no gradient.

2.2 Equations
-------------

Coefficient ``c[k]`` is bits [19:12] of accumulator ``acc[k]``, a signed
8-bit value. For phase ``p`` (0 to 3) of word n:

.. table:: Lane equations

   ===============================  ==================================================  =======
   Quantity                         Definition                                          Bits
   ===============================  ==================================================  =======
   product                          ``c[k] * W[HIST + p - k]``                          14
   output ``y[p]``                  sum of the ``TAPS`` products                        18
   decision ``d[p]``                +1 when ``y[p] >= 0``, else -1                      1
   error ``e[p]``                   ``d[p] * LEVEL - y[p]``, saturated to -127 .. +127   8
   sign ``s(x)``                    +1 when ``x >= 0``, else -1                         1
   gradient ``g[k]``                sum over p of ``s(W[HIST + p - k]) * e[p]``         10
   step ``t[k]``                    ``g[k] * 2^min(adapt_shift, 10)``                   20
   update                           ``acc[k] = sat20(acc[k] + t[k])``                   20
   ``err_abs``                      sum over p of ``|e[p]|``                            10
   ``err_over[p]``                  ``|e[p]| > ERR_THRESH``                             1
   ===============================  ==================================================  =======

The error is the target minus the output, so adding ``t[k]`` moves every
coefficient against the gradient of the squared error, and the update is the
sign-data LMS. The error is saturated symmetrically, so ``|g[k]|`` is at
most 508 and ``508 x 2^10`` fits the 20-bit accumulator. Step codes above 10
act as 10. ``sat20`` limits the sum to -524288 .. 524287.

2.3 Pipeline
------------

Edges are counted from the edge that captures a word at the tile's input
register (edge 0). The valid bits advance in every cycle. The data
registers of edges 0 to 5 advance only when the stage before them holds a
valid word, and hold their value otherwise (section 4, clock gates). The
output registers and the accumulators read a stage only under its valid
bit, so a held stage is never seen at a port or in a register of the
bank.

.. table:: Lane pipeline

   ======  =====================================================================
   Edge    Registered
   ======  =====================================================================
   0       ``adc_data``, ``adc_valid``, history shifted by the previous word
   1       ``4 x TAPS`` products with the coefficient copies, window sign bits
   2       redundant pair per phase whose sum is ``y[p]``
   3       ``y[p]`` and ``d[p]``
   4       ``e[p]``, output registers ``dec_data`` and ``dec_valid``
   5       ``g[k]``, output registers ``err_abs``, ``err_over``, ``err_valid``
   6       ``acc[k]`` (load, update or hold)
   7       coefficient copies beside the multipliers
   ======  =====================================================================

A product at edge 1 uses the coefficient copies as they stand before that
edge. An update made at edge 6 from word n therefore reaches the products of
the word captured 7 edges after word n. The sign bits of the window travel
with the products, so every error is paired with the samples that produced
it, whatever the valid pattern.

The adaptation latency is counted to the last update that a sample takes
part in. A sample of word n stays in the history and is paired with the
errors of later words, so the last coefficient that it moves changes at edge
``7 + floor((TAPS + 2) / 4)``. That is edge 9 for 6 to 9 taps and edge 10
for 10 to 12 taps, within the limit of 10 edges. A pipeline stage added
later must keep this count at 10 or less.

2.4 Adaptation inputs
---------------------

``adapt_enable``, ``adapt_load`` and ``adapt_shift`` are registered at the
tile's input and act at the next edge, as follows. Reset wins over a load,
and a load wins over an update.

.. table:: Accumulator at edge 6

   ==============================  =========================================
   Condition (registered inputs)   ``acc[k]`` becomes
   ==============================  =========================================
   tile reset                      default coefficient x 2^12
   ``adapt_load``                  ``PRESET_k`` x 2^12
   ``adapt_enable`` and gradient   ``sat20(acc[k] + t[k])``
   valid
   otherwise                       unchanged
   ==============================  =========================================

The default coefficient is 64 at tap ``CURSOR`` and 0 elsewhere.

3 Top function
==============

3.1 Units
---------

.. table:: Top units

   ========================  ===============================================================
   Unit                      Function
   ========================  ===============================================================
   ``cfg_stream_decoder``    request buffer, framing, register accesses, responses
   ``adapt_supervisor``      per-lane state and the lanes' adaptation inputs
   ``err_stats``             one per lane, counters and snapshot
   ``pcs_aligner``           per-lane delay of 0 to 7 cycles and the ``pcs_`` registers
   ``reset_sync``            two-flop synchronizer of ``rst_n``
   ``clock_mux``             ``scan_clk`` when ``test_mode`` is 1
   ``clock_gate``            integrated clock gate, test enable on ``scan_en``
   ``metal_rev_bit``         one bit of ``METAL_REV`` on a kit tie-high and tie-low cell
   ========================  ===============================================================

3.2 Latencies
-------------

The top adds registers between the tiles and its ports, because the tiles
lie up to 600 um from the east edge. Counted from the tile's edge 0 of a
word, or from the edge at which the top executes a register access:

.. table:: Top latencies

   =================================================  ===================================
   Path                                               Edge
   =================================================  ===================================
   word captured by the tile                          0
   tile ``dec_valid``                                 4
   decision in the spine register under the tile      5
   decision at the aligner input                      6
   ``pcs_valid``, with lane delay D                   7 + D
   tile ``err_valid``                                 5
   error word in the spine register under the tile    6
   statistics counters                                7
   supervisor window sum                              8
   supervisor state change (command executes)         s
   adaptation inputs at the supervisor's outputs      s + 1
   adaptation inputs in the spine register            s + 2
   adaptation inputs at the tile's input register     s + 3
   accumulators load or update with the new inputs    s + 4
   =================================================  ===================================

A request's first access leaves the decoder's request register (edge r)
at the edge after the decoder takes the request's last word, so two edges
after the port takes that word into an idle decoder (interface, section
3.4). A write's further accesses leave on the following edges, and a
read's next access at the edge after the previous read's data reaches
the decoder. A tile register access leaves the request register at edge
r, passes the spine register at r + 1 and the tile's input register at r + 2,
executes at r + 3, passes the spine return register at r + 4, and its read
data reaches the decoder at r + 5. A top register access executes at r + 1.
A statistics access passes the spine register at r + 1, takes its snapshot
or clear at r + 2, and its read data reaches the decoder at r + 3. Reads
execute one at a time, and a read response is sent once all its reads have
executed. A write response is sent once the last write has left the
request register.

The supervisor's training window includes the 256th error word at that
word's edge 8, and the state changes at edge 9 when the window's sum is
below the threshold. A nonzero command at that edge wins. Only valid error
words count, and the window is empty while the lane is not in ``TRAIN``.

A change of a lane's delay D acts at the next edge, so the words in the
delay line at that edge can be repeated or skipped once. The aligner keeps
``pcs_data`` bits of a lane at 0 while its ``pcs_valid`` bit is 0.

3.3 Metal revision
------------------

The top register ``METAL_REV`` is read straight from 16 instances of
``metal_rev_bit`` in the register bank, with no flops between them and the
read data. Instance ``u_top_regs.u_metal_rev_bit_N`` gives bit N. Each
instance contains one ``TIEHIx1_ASAP7_75t_R`` (``u_tiehi``) and one
``TIELOx1_ASAP7_75t_R`` (``u_tielo``), and its parameter ``VALUE`` wires the
bit to one of them. The output of the other cell stays open.

Synthesis must keep both cells of every instance under these names, the
open one included, so that a metal-only change can find a bit's pair in the
flat netlist and move the bit's loads from one cell to the other. The
synthesized top therefore holds 32 tie cells under ``u_metal_rev_bit_*``.

A release with new base layers raises the base-layer revision and sets the
metal revision to 0x00, and a metal-only change raises the metal revision.
Release 1.3 read 0x0300, release 1.2 0x0200 and release 1.1 0x0100.
Release 1.4 kept the base layers of release 1.3 and read 0x0300 as well.
Release 1.5 has new base layers (section 13), so it read 0x0400, release
1.6 has new base layers at the top (section 14), so it read 0x0500, and
release 1.7 has new base layers at the top again (section 15), so it
reads 0x0600. The ``VALUE`` parameters of the 16 instances set the value,
and the bench's ``METAL_REV_VALUE`` define and the four-state reset run
follow it. The values at release 1.7 are given below.

.. table:: ``METAL_REV`` at release 1.7

   ===========  =======================  =======  ================================
   Bits         Field                    Value    Tie cells carrying the loads
   ===========  =======================  =======  ================================
   [15:8]       base-layer revision      0x06     ``u_tiehi`` of bits 9 and 10,
                                                  ``u_tielo`` of bits 8 and 11
                                                  to 15
   [7:0]        metal revision           0x00     ``u_tielo`` of bits 0 to 7
   ===========  =======================  =======  ================================

4 Clocks and modes
==================

.. table:: Modes and clocks

   ==========  ==============================================  ========  ===================================
   Mode        Clock (SDC name, port)                          Period    Case analysis
   ==========  ==============================================  ========  ===================================
   ``func``    ``core_clk`` on ``clk``                         0.800 ns  ``test_mode`` 0, ``scan_en`` 0
   ``shift``   ``scan_clk`` on ``scan_clk`` (tile: ``clk``)    10 ns     ``test_mode`` 1, ``scan_en`` 1
   ==========  ==============================================  ========  ===================================

The 4.25 GBd grade runs the same layout with ``core_clk`` at 0.941 ns, set
as section 12.2 describes. Uncertainty is 28 ps for setup and 8 ps for hold
in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF.
The two clocks are asynchronous and never run together, and ``test_mode``
changes only while both are stopped. ``clock_mux`` beside the clock pin
selects ``scan_clk`` when ``test_mode`` is 1. There is one functional clock
domain.

Scan is full. Scan flops (SDFH, with QN only, so chains invert) replace every
flop but the two of ``reset_sync`` after the floorplan, and the chains are
stitched after global placement. Each tile has two chains and the top has
two of its own. Since release 1.5 a chain takes the flops of one clock gate
one after the other, and passes from one gate's group to the next only a
few tens of times (section 13.1). The spare flops of section 7.3 are on the
chains too, in the group of the free clock. Every clock gate takes
``scan_en`` on its test enable, so every gated register shifts.

The chain walk of the stitched netlists (``make scan-shift-ffe_lane
scan-shift-ffe_array``) gives the lengths and inversions below, and the
shift simulation runs with them. Release 1.3 changed the receive buffer
and the decoder (section 11.4), which gave the top 19 flops more, and the
top's chains were stitched again: each now holds 1,456 flops and neither
inverts. Release 1.5 orders every chain anew by clock gate but keeps each
chain's length, so the inversions are unchanged.

.. table:: Scan chains at release 1.5

   ======  ========  ======  ==============
   Level   Chain     Flops   Inverting
   ======  ========  ======  ==============
   tile    0         1,027   yes
   tile    1         1,028   no
   top     16        1,456   no
   top     17        1,456   no
   ======  ========  ======  ==============

Array chains 0 to 15 are the tiles' chains, two for each lane in lane
order, each with the length and inversion of the tile's chain.

The clock gates are these. Each enable includes the reset, so reset reaches
every gated register. A register behind a gate whose enable is low keeps
its value. Release 1.2 added every gate below the first four and narrowed
the statistics counters' gate to cycles with an error word (section 10).

.. table:: Clock gates

   ==========================  ========================================================
   Gate                        Enable
   ==========================  ========================================================
   lane accumulators           reset, registered ``adapt_load``, or registered
                               ``adapt_enable`` with a valid gradient
   lane register bank          reset or a register write
   top register bank           reset or a register write
   lane statistics counters    reset, a clear, or ``STATS_ENABLE`` bit L with a
                               valid error word from lane L
   lane input register         reset or ``adc_valid``
   lane history                reset or a valid word in the input register
   lane edge 1: products and   reset or a valid window (a valid word with the
   window sign bits            history filled)
   lane edge 2: pair and       reset or valid products
   sign bits
   lane edge 3: ``y[p]`` and   reset or a valid pair
   sign bits
   lane edge 4: ``e[p]`` and   reset or a valid ``y[p]``
   sign bits
   lane edge 5: ``g[k]``       reset or a valid ``e[p]`` (``dec_valid``)
   lane copies of tap k        reset, or coefficient k differing from its copies
   lane request register       reset, or ``csr_write``, ``csr_addr`` or
                               ``csr_wdata`` differing from the register
   lane read data              reset, a read, or the cycle after a read
   spine request registers     reset, or the request's write bit, address or
                               data differing from the registers
   spine read data             reset, or the tile's ``csr_rdata`` differing from
                               the register
   statistics snapshot         reset or a read of field 0
   statistics read data        reset, a read, or the cycle after a read
   decoder packet buffer       reset, or the decoder in ``COLLECT`` or ``WAIT``
                               (release 1.6, section 14.2)
   ==========================  ========================================================

5 Reset
=======

``rst_n`` is asserted asynchronously and released through ``reset_sync``,
whose two flops are the only flops with an asynchronous reset. Every other
flop has a synchronous reset. The released reset is registered once for the
top logic and once next to each tile, and each tile registers its
``rst_n`` once more.

Edges below are counted from the release: E1 is the first rising edge of
``clk`` at which ``rst_n`` is high.

.. table:: Reset release

   ======  ====================================================================
   Edge    Event
   ======  ====================================================================
   E2      synchronizer output high
   E3      top reset register and the tiles' ``rst_n`` released
   E4      top logic runs, ``cfg_rx_ready`` is 1 after this edge
   E4      tile reset register released
   E5      first tile edge out of reset, ``adc_valid`` taken at E5 and later
   ======  ====================================================================

A request word can be taken at E5, the first edge at which ``cfg_rx_ready``
is 1. After an assertion the top logic is in reset from the second edge and
the tiles from the third, and until then both run normally, except that
``cfg_rx_ready`` is 0 after the first edge: the top reset register, which
is 1 after every edge after which the top logic is in reset at the next
edge, holds it at 0, so no request word is taken at an edge at which the
top logic is in reset. This holds after a low pulse of ``rst_n`` shorter
than a cycle too, and at an E4 at which ``rst_n`` has fallen again. During
reset no port takes a transfer, every valid output is 0, samples are dropped, the
history holds 0, and registers take the reset values of the interface
document. Reset ends a request or response in progress (interface,
section 3).

6 Ports: budgets, drivers and loads
===================================

The top's budgets are the specification's: 330 ps of input delay on
``adc_``, 420 ps of output delay on ``pcs_`` and 470 ps each way on
``cfg_``, counted from the mean clock arrival at the registers, with a
minimum delay of 0. The test ports carry the same 470 ps in shift mode.

The tile's ports are all registered inside it. Its budgets leave the top a
spine register and up to 60 um of buffered wire on every tile path. The
maximum delays are given first. Every output has a minimum delay of 0.

.. table:: Tile port budgets, maximum

   ==================================  ========  ==========  ===============================================
   Ports                               Input     Output      Reason
   ==================================  ========  ==========  ===============================================
   ``adc_*``                           0.410 ns  --          top's 330 ps, its band buffer and the drop to
                                                             the tile pin (section 13.3)
   ``csr_*``, ``adapt_*``, ``rst_n``   0.450 ns  --          spine register clock-to-output and wire
   ``dec_*``, ``err_*``                --        0.450 ns    wire and setup of the spine register
   ``csr_r*``                          --        0.550 ns    the routed tops of run 022 needed the read data
                                                             273.8 ps after the tile's clock at worst,
                                                             through the spine read gate's comparator
   ``scan_*``                          0.450 ns  0.450 ns    as the other spine paths, in shift mode
   ==================================  ========  ==========  ===============================================

Until release 1.4 every input had a minimum delay of 0, although the top
drives each of them through a register or a band buffer that the routed
top times, and 113 of the tile's hold buffers served input ports. Since
release 1.5 each group of inputs holds from the earliest arrival that the
routed top gives it over all eight instances, both modes and both corners,
less 10 ps. The arrival is counted as the top's own hold check counts it:
from the late clock at the tile's ``clk`` pin, less the clock reconvergence
credit of the path, and less the early arrival of the tile's reference
register inside the tile (97.0 ps at FF and 182.7 ps at SS), so that it
compares with the tile's ``-min`` delay. A path from a top input port (the
samples and ``scan_in``) gets no reconvergence credit. ``scan_en`` is
constant in both modes at the top and keeps 0. The figures come from the
routed top of run 032, which was built with the tile's budgets of
release 1.4's top (run 030) and carried the release 1.5 scan order.

.. table:: Tile port budgets, minimum

   ==================================  ============================  ========  ========
   Ports                               Earliest arrival (run 032)    Where     Minimum
   ==================================  ============================  ========  ========
   ``adc_*``                           -19.3 ps                      shift SS  -30 ps
   ``csr_valid``, ``csr_write``,       27.8 ps                       func FF   17 ps
   ``csr_addr``, ``csr_wdata``
   ``adapt_*``                         45.9 ps                       func FF   35 ps
   ``rst_n``                           48.1 ps                       shift FF  38 ps
   ``scan_in``                         -15.0 ps                      shift SS  -25 ps
   ``scan_en``                         none, constant                --        0
   ==================================  ============================  ========  ========

One SDC value serves both corners, while the tile's clock skew at its input
registers grows about 1.9 times from FF to SS. The layout's hold repair
therefore works with the slow and the fast corner loaded, and the tile's
timing ECO reads hold at SS in both modes as well as at FF.

``make tile-budgets`` times every tile pin in the routed top and checks
each budget against what the top leaves it: the maximum at SS in
functional mode, and the minimum at SS and FF in both modes, where the
top's earliest arrival at every tile input of every instance must be no
earlier than the tile's minimum. Both sides read each group's value from
the tile's constraints, and the table is written before the check fails.
The check fails on a sample minimum of 60 ps and on a sample maximum of
300 ps. On release 1.5's routed top (run 033) it failed on ``rst_n`` at
func FF, 1.1 ps early. Since release 1.6 the top's hold repair holds
every tile pin to these budgets (section 14.1), and on the release's
routed top (run 037) every group passes, as the table below shows.

.. table:: Tile input budgets against the release's routed top (run 037)

   ==================================  ========  ================  =================  =======
   Ports                               Minimum   Earliest arrival  Where              Margin
   ==================================  ========  ================  =================  =======
   ``adc_*``                           -30 ps    -5.6 ps           lane 3, shift SS   +24.4
   ``csr_valid``, ``csr_write``,       17 ps     32.3 ps           lane 2, func FF    +15.3
   ``csr_addr``, ``csr_wdata``
   ``adapt_*``                         35 ps     49.7 ps           lane 4, func FF    +14.7
   ``rst_n``                           38 ps     54.2 ps           lane 4, func FF    +16.2
   ``scan_in``                         -25 ps    -1.3 ps           lane 3, shift SS   +23.7
   ==================================  ========  ================  =================  =======

The maximum side's least margin is +12.4 ps, on the samples
(``u_lane5/adc_data[15]`` at 397.6 ps against 410 ps).

The drivers and loads below model the neighbours of each port.

.. table:: Drivers and loads

   ==============================  ==================  =======  ===========================================
   Port                            Driver              Load     Reason
   ==============================  ==================  =======  ===========================================
   top ``clk``                     BUFx8 (RVT)         --       the PLL's output buffer beside the pin
   top ``adc_*``                   BUFx4 (RVT)         --       the ADC's retiming buffer at the array edge
   top ``cfg_*``, test inputs      BUFx2 (RVT)         --       a flop of the management fabric
   top ``pcs_*``                   --                  4 fF     a PCS flop and about 30 um of wire
   top ``cfg_*`` outputs           --                  4 fF     a fabric flop and about 30 um of wire
   tile inputs                     BUFx4 (RVT)         --       the spine's buffer
   tile outputs                    --                  4 fF     a spine flop and up to 60 um of wire
   ==============================  ==================  =======  ===========================================

7 Floorplan
===========

7.1 Tile
--------

The tile is square. Its side is the square root of the scan netlist's cell
area plus the spare cells' area (section 7.3) divided by 0.54, rounded up
to a whole number of M8 periods (10.8 um, 40 rows of 0.27 um). The sample
pins lie on the south edge (ADC side). All other pins lie in the middle of
the north edge (spine side), clear of the outer 14 um and the keep-out halo
at each end.

The data flow sets three bands. The south band holds the input register, the
history and the sign window. The middle band holds four phase rows of
``TAPS`` tap columns of multipliers, each phase's adder tree along its row.
The north band holds the slicers, the gradient, the accumulators, the
register bank and the output registers beside the spine pins. Each tap's
coefficient copies sit at the foot of its column.

The tile's size follows from the scan netlist of ``TAPS`` = 12. The
figures below are those of the release 1.3 layout, which release 1.4 keeps.
The areas, the side at 54% and the core come from the floorplan stage's log
of that layout, and the core area and the utilization agree with run 030's
record.

.. table:: Tile outline

   ==============================  ================  ================================================
   Quantity                        Value             Derivation
   ==============================  ================  ================================================
   scan netlist cell area          2,119.4 um2       14,044 cells of synthesis, scan flops swapped in
   spare cell area                 49.8 um2          28 clusters of 1.78 um2
   core side at 54%                63.38 um          square root of both areas / 0.54
   side                            64.8 um           rounded up to 6 M8 periods
   core                            63.40 x 63.45 um  235 rows of 1,174 sites, centred, 4,022.5 um2
   utilization at placement start  54.5%             cells, spares and taps over the core (53.3%
                                                     without the spares)
   ==============================  ================  ================================================

The core is the square that holds both areas at 54%, rounded up to whole
rows and sites, and rounding the side up to whole M8 periods leaves an
empty ring around it. The 825 tap and end cells (24.1 um2) then raise
utilization at placement start to the 54.5% that the floorplan check
reads.

The first estimate of the plan was 26,000 cells a tile. Release 1.0's
synthesis gave 12,749 cells at ``TAPS`` = 12, the largest tap count allowed
(run 001), so the tile's planned size was set at about 12,750 cells and the
``cells`` setting of its sign-off configuration at twice that, 25,500. The
clock gates and comparators of release 1.2 and the synthesis at 0.800 ns of
release 1.3 took the tile to 14,044 cells at synthesis and 15,894 placed,
and the array to 142,657 placed cells (run 030). Both outlines are held
from the freeze on as sign-off goals on the die area.

.. table:: Size and outline goals

   ======================  ==================  =================================
   Quantity                Goal or setting     Value (run 030)
   ======================  ==================  =================================
   tile cells (``cells``)  25,500              14,044 at synthesis
   top cells (``cells``)   20,000              9,789 at synthesis
   tile die area           4,200 um2 or less   4,199.04 um2 (64.8 um square)
   array die area          59,350 um2 or less  59,346.43 um2 (305.28 x 194.4 um)
   ======================  ==================  =================================

7.2 Top
-------

The tiles form two rows of four. Lanes 0 to 3 are the south row (R0, sample
pins facing the die's south edge) and lanes 4 to 7 the north row (MX, sample
pins facing the north edge), both west to east. Channels between tiles are
at most 12 um. The spine between the rows holds the PLL keep-out, 40 x 40 um,
blocked for placement and M1 to M7, centred in x on the channel between
lanes 1 and 2 and 4 um above the south row. An east-west routing corridor
runs north of it.

A band of standard-cell rows runs along the south and the north die edge,
between the edge and its tile row. It holds the port buffers of the sample
ports, one BUFx4 (RVT) for each ``adc_data_L`` and ``adc_valid_L`` bit,
placed under the tile pin that it drives. The sample port is drawn on the
die edge on the M5 track of that tile pin. No other cell is placed in the
bands. The band is half an M8 period tall, which is the repeat of the M8
pattern, so every tile edge stays on that pattern and all eight tiles meet
M8 with the same vias.

The die is ``4W + 3c + 2m`` wide and ``2H + S + 2B`` tall, with ``W`` and
``H`` the tile's size, ``c`` the channel, ``m`` the edge margin, ``S`` the
spine height, a whole number of M8 periods, and ``B`` the band height. The
tile pitch and the margin are multiples of the 0.048 um M5 track pitch,
because the tile's pins lie on its own M5 tracks and must meet the top's.

The die follows from the tile.

.. table:: Die outline

   =================================  ======================  ==========================================
   Quantity                           Value                   Derivation
   =================================  ======================  ==========================================
   channel ``c``                      12.0 um                 tile pitch of 76.8 um, the largest on the
                                                              M5 track pitch within a 12 um channel
   edge margin ``m``                  5.04 um                 5 um rounded up to the M5 track pitch
   band ``B``                         5.4 um                  half an M8 period (20 rows of 0.27 um),
                                                              18 rows, one row clear of the die edge
                                                              and of the tile
   spine ``S``                        54.0 um                 4 um gap, 40 um keep-out and a 10 um
                                                              corridor, rounded up to 5 M8 periods
   die                                305.28 x 194.4 um       ``4W + 3c + 2m`` by ``2H + S + 2B``
   tile origins (x)                   5.04, 81.84,            ``m`` plus whole tile pitches of
                                      158.64, 235.44 um       76.8 um
   tile origins (y)                   5.4 (R0), 124.2 (MX)    ``B`` and ``B + H + S``, both on the
                                      um                      M8 pattern, as is the north row's top
                                                              edge at 189.0 um
   PLL keep-out                       x 132.64 .. 172.64,     centred on the channel between lanes 1
                                      y 74.2 .. 114.2 um      and 2, 4 um above the south row
   =================================  ======================  ==========================================

The top logic sits in the spine: each lane's statistics, reset and spine
registers under its tile, and the decoder, supervisor and aligner at the east
end beside the ``pcs_`` and ``cfg_`` pins. The core clock enters at the pin
on the keep-out, passes ``clock_mux`` beside it, and a trunk runs east and
west along the spine to each tile's clock pin at the centre of its north
edge.

7.3 Spare cells
---------------

Both levels carry clusters of spare cells in their base layers, so that a
change of the metal layers alone can add logic. Every cluster holds the same
fourteen RVT cells in two abutting rows, 6.59 um of row and 1.78 um2 in all.
A cell is named ``spare_<region>_<n>_<cell>``, with ``n`` the cluster's
number in its region, so ``spare_*`` finds them all.

.. table:: Cells of one cluster

   ======================  ==========  ===================================================
   Cell                    Master      Inputs
   ======================  ==========  ===================================================
   ``dff0``, ``dff1``      SDFHx1      D low, SE on ``scan_en``, CLK on the clock net of
                                       the ungated registers, SI and QN on a scan chain
   ``nand0``, ``nand1``    NAND2x1     low
   ``nor0``, ``nor1``      NOR2x1      high
   ``inv0``, ``inv1``      INVx1       low
   ``aoi22``               AOI22x1     high
   ``xnor2``               XNOR2x1     low
   ``ao22``                AO22x1      low
   ``buf``                 BUFx2       low
   ``tielo``               TIELOx1     drives every low input of its cluster
   ``tiehi``               TIEHIx1     drives every high input of its cluster
   ======================  ==========  ===================================================

The clusters are placed and fixed after the pins and before global
placement, on rows and sites, off taps, blockages, obstructions and the via
arrays of M8 and M9, as near their centres as room allows. The gates and ties
are dont-touch from then on, and the flops from the clock tree on, so that no
repair resizes, buffers or removes them. The final stage of each level
compares every spare with its placement (master, place, orientation and ties)
and stops on a difference.

In the tile the centres lie on a staggered grid, 12 um apart in a row and
13.4 um from row to row, each row offset by 6 um, so that a point of the core
is about 10 um from a centre at most. Taps move some clusters by a few sites,
and the table below gives the measured worst case. The products and adder
trees do not keep to the middle band of section 7.1. Stock placement spreads
them over all of the tile but the north edge, on the east side in release
1.0 and on the west once the spares stand, so the grid covers the whole
tile. The clusters of the four southern rows are the ``band`` region and the
row under the spine pins is ``core``.

At the top, cluster ``lane<L>`` lies in the middle of lane L's half of the
spine, 10 um west of the east end of the lane's placement guide, where that
lane's spine logic gathers. The guide ends at the tile's east edge, at the
keep-out's halo for lanes 1 and 5, and at the east end for lanes 3 and 7. The
four ``east`` clusters stand on a 2 x 2 grid across the 30 um east end,
among the decoder, supervisor, register bank and aligner. None lies in the
edge bands, the keep-out, its halo or the M8 and M9 keep-out of the PLL pads.

The figures below are measured on each level's final layout by
``make spare-map``. A distance is Manhattan, from the centre of a logic cell
(any cell but spares, taps, fill and clock buffers) to the nearest cluster
centre.

.. include:: tables/spares_ffe_lane.rst

.. include:: tables/spares_ffe_array.rst

A gate that a metal-only change moves onto a spare draws longer wires, and
its weak output pays for them. The setup cost of such a move is measured
on the tile's worst setup path between registers at SS by ``make
move-cost``: three of its gates are moved by 5, 10 and 15 um in a copy of
the final layout, their nets are routed again and extracted as sign-off
does, and the path is timed again. At 0.800 ns each micron of move costs
3.4 to 4.2 ps (3.39, 3.97 and 4.17 ps at 15.7, 30.3 and 45.5 um of moves
in all, runs 024 and 027), so a change on that path (+45.3 ps at SS) can take
spares about 10 um from its gates. Release 1.1 measured about 5.2 ps a
micron (run 014). The functional ECO stage reports the slack of every
register input that a change list rewires, before and after, and the ECO's
sign-off judges the result.

8 Power grid
============

Bumps lie on a 50 um grid, VDD and VSS alternating in both directions. One
bump row lies on the keep-out's centre line, and the keep-out's centre lies
midway between two bump columns, so exactly two bumps (one VDD, one VSS)
serve the PLL and their pads lie inside the spine. They feed nothing of the
array, and the array's M8 and M9 stay clear of their pads.

The mesh is M8 (horizontal) and M9 (vertical) over the whole die, bands
included. The tile carries M1 and M2 rails, M5 and M6 straps, and M7 straps
over its full height as its supply pins. The spine and the bands carry their
own M1 and M2 rails and M5 to M7 straps up to M8. In the bands the M5 straps
are cut over the columns of sample pins, whose nets run on M5. M8 has a
strap every quarter period, VDD on whole and half periods and VSS on the
quarters between. That pattern is its own mirror image about every half
period, so the mirrored north row meets the mesh with the vias of the south
row.

The bump map and the mesh follow from the die outline.

.. table:: Bumps and mesh

   =================================  ======================  ==========================================
   Quantity                           Value                   Derivation
   =================================  ======================  ==========================================
   bump rows (y)                      44.2, 94.2, 144.2 um    middle row on the keep-out's centre line
   bump columns (x)                   27.64 + 50k um          keep-out centre (152.64 um) midway
                                      (k = 0 to 5)            between the columns at 127.64 and
                                                              177.64 um
   bumps                              18: 16 array (8 VDD,    the middle-row bumps of the two columns
                                      8 VSS), 2 PLL           beside the keep-out serve the PLL
   M8 straps                          1.6 um, every 2.7 um,   VDD at 5.4k um and VSS at 2.7 + 5.4k um
                                      VDD and VSS             in die coordinates
   M9 straps                          2.0 um VDD/VSS pairs    one pair under each bump column, 3 um
                                      every 12.5 um           either side of its centre, VDD west
   PLL clearance                      M8 and M9 cut over      pads of 16 um and 2 um clearance
                                      both PLL pads and the
                                      keep-out between them
   =================================  ======================  ==========================================

The static drop limit is 3% per rail at 1.25 times the peak workload's
power, which is 2.4% at the measured power. The tile takes 0.5% from its M7
pins and the top 1.9% from the bumps to the tile pins. The peak workload is
the sustained bench run, all lanes adapting on random full-scale data.

9 Engineering changes
=====================

9.1 Timing ECO
--------------

The timing ECO works on a routed database, one mode and corner a session.
Each session writes the layout as DEF, extracts it as sign-off does, reads
that SPEF and repairs the endpoints that it is given or that miss its
margins. In a base-layer release it adds buffers (BUFx2, one at a time,
ahead of the first cell input after the path's start) for hold and sizes or
buffers for setup. In a metal-only change it may use spare cells alone,
one spare buffer or a pair of spare inverters ahead of each endpoint, and
fails if any cell is added, moved or resized. Hold buffers keep off paths
whose slack at SS lies within a guard above the setup margin. Such a
guarded endpoint gets smaller steps instead, one SLVT or LVT buffer before
its pin and then its own driver at a higher Vt or a smaller size, each kept
only if its setup at SS, read in the guard session, keeps the margin after
2.5 times the hold gained by a buffer, and 4.5 times that gained by a
driver step, whose slower edge also raises the flop's setup time (two
such steps cost 3.75 and 4.4 times, run 026). At the top a guarded
endpoint may take two fast buffers, each priced at 2.2 times its hold
gain: on five ``cfg_`` endpoints a BUFx2 cost 1.85 to 2.00 times its hold
gain at FF in setup at SS as an SLVT cell and 1.99 to 2.17 times as an
LVT cell (run 036). Only new and resized cells are legalized, and only the
nets that were touched are routed again. A fresh extraction then checks
hold at FF and SS in both modes and setup at SS in functional mode, and
the stage fails on any miss, so a wrong price fails a check.

The stage runs only when it is asked for. Both base flows of release 1.1 ask
for it after routing, with the settings below, and the final stage then
reads its database (``8_timing_eco`` in the tile, ``9_timing_eco`` at the
top). An empty session list leaves it out.

.. table:: Timing ECO of the base flows

   ==================  ==============  ===============================================
   Setting             Value           Reason
   ==================  ==============  ===============================================
   sessions            shift FF,       hold is the only miss at FF, and setup at SS
                       func FF, then   is checked after; hold at SS binds the tile's
                       hold at SS in   input ports (release 1.5) and the tile pins'
                       both modes; at  budgets at the top (release 1.6); at the top,
                       the top func    setup at SS is repaired first (release 1.3),
                       SS first and    and a last shift FF session reads the setup
                       shift FF last   guard again, so that the input-port pass
                                       spends the setup that the hold buffers left
                                       (run 026)
   hold margin         14 ps           flat timing reads up to 2 ps less than a
                                       level alone, and the layout tool's timer up to
                                       1.2 ps less than sign-off's on port paths, so
                                       10 ps remains in both
   input-port hold     17 ps (top)     flat timing reads the top's input-port paths
                                       up to 5.1 ps under the top's own figure (run
                                       022); reached by the small steps alone
   setup margin        20 ps           the flow's margin at SS
   setup guard         35 ps (tile),   about one BUFx2 at SS (28.7 to 30.7 ps in run
                       60 ps (top)     022); at the top two, since one endpoint's
                                       repair may chain two BUFx2 before one pin
                                       (57.7 ps at SS on the ``cfg_tx_ready`` trunk
                                       in run 036); release 1.2's 100 ps at the top
                                       kept every hold buffer off the receive buffer
   ==================  ==============  ===============================================

The top cannot pad the sample ports, because one band buffer drives each
tile sample pin. The tile's flow constraints therefore give the sample
inputs a minimum input delay of -10 ps in place of the budget's 0, so that
the tile's own hold repair pads its sample paths and its views give 10 ps
less hold time at those pins. Sign-off keeps the budget of 0.

9.2 Metal-only functional ECO
-----------------------------

A metal-only change applies a change list to a level's final database. The
list cuts and reconnects named pins, uses named spare cells and moves a
``metal_rev_bit`` to its other tie. The stage adds, moves and resizes no
cell, and it never moves a scan-in, scan-enable or clock pin, nor changes
the path that drives one, unless the list names that pin. Only the nets
that it touched are routed again. The list's commands and the stage's
refusals are given in the Metal-Only ECO Procedure, sections 2 and 3.

Every ECO is a build variant of its own, whose final stage is the ECO's
database, with its own GDS, views and hand-off SPEF. The top's variant
reads the tile's ECO views, and a level without a change list is judged
again with the other level's views. Every metal-only change also raises
the metal revision in ``METAL_REV`` (section 3.3).

9.3 Judging an ECO
------------------

An ECO is judged by the checks below, and it is delivered only when all of
them pass.

.. table:: Judging of an ECO

   ==============================================  ===============================================
   Check                                           Passes when
   ==============================================  ===============================================
   sign-off of each changed level, as a variant    SIGNOFF PASS, with ``[frozen]`` keeping the
   of both grades' configurations                  base layers, placement, clock tree, ports,
                                                   pins, pin order and outline of the database
                                                   that the ECO started from
   equivalence                                     the ECO netlist equals the changed RTL's
                                                   synthesis (sign-off's ``equiv`` check)
   levels check at the top                         the top's variant of each grade passes on the
                                                   tile's ECO views and that grade's tile run
   flat timing                                     both modes at SS and FF, at 0.800 and
                                                   0.941 ns, setup +20 ps and hold 10 ps or more
   chain walk and shift simulation                 every ECO netlist's chains keep the lengths
                                                   and inversions of the base
   ==============================================  ===============================================

The rehearsal of a metal-only change applies a sticky saturation bit of the
tile (``STATUS[10]``, not part of the release) and metal revision 0x01 at
the top to a release's layouts: run 015 to release 1.1's, run 019, with
change lists renewed for the new netlist, to release 1.2's, and runs 025
and 028, with the lists renewed again, to release 1.3's (commits
``955c396`` and ``ccb6fe4``).

10 Power
========

10.1 Workload power
-------------------

The workload is the array bench's sustained run: all eight lanes adapting
on random full-scale samples. The run resets and configures the array,
trains on samples for 2,400 cycles and then reads back and clears the
statistics without samples, so ``adc_valid`` is high on 64.4% of its
cycles. Sign-off's ``power`` check gives the figure at TT from that run's
activity over the sustained window (section 15.2), from ``FIGURE
sustained_from_ns`` to ``FIGURE sustained_to_ns``, and its own extraction,
and each level's drop and the flat drop are taken at that power. At 0.800
ns the tile draws 11.971 mW, the top cells 6.995 mW and the array 102.765
mW there; at 0.941 ns 10.171, 5.943 and 87.312 mW (run 040).

The project's energy goals were set on the whole run, and are judged on
it by the breakdown below, on a run of the power check alone over the
whole run (``make power-whole``): the tile no higher than release 1.4's
8.148 and 6.924 mW (run 030), the array than release 1.5's 70.088 and
59.562 mW (run 033), and the top cells, the array's power less its eight
tiles, than release 1.4's 6.003 and 5.101 mW, at 0.800 and 0.941 ns, each
grade on its own bench run (section 12.3). Release 1.3's goals were 10%
above release 1.2's energy per cycle. The table gives the sustained power
of both grades at each corner, from the layout tool's power report on the
activity of each grade's sign-off run and on sign-off's extraction of that
corner.

.. include:: tables/power.rst

10.2 Breakdown
--------------

``make power-breakdown`` splits sign-off's power of each instance by group
and by unit, and gives for every register group its bits, whether a clock
gate drives it, and the share of the workload's cycles on which its content
changes (counted by ``tests/power/change_monitor.sv`` in the same run).
The breakdowns of release 1.1 (run 016) and release 1.2 (its release run
018) are history. Release 1.4's release run 030 writes the breakdown of
both grades on release 1.3's layout, the 5.0 GBd one at 0.800 ns (the same
as release 1.3's run 027) and the 4.25 GBd one from that grade's own
sign-off at 0.941 ns. Release 1.5's tables of both levels and grades come
from its release run's sign-off (run 033), written in run 035, and
release 1.6's from run 037, whose tile tables equal release 1.5's
(the tile is byte-equal), so only its array tables follow. Section 14.3
compares the three releases. Release 1.7's tables (run 040) read the power
of the whole run (section 15.2), the window of all earlier tables, and
only its array tables follow, its tile being release 1.6's.

.. include:: tables/power_breakdown_016_ffe_lane.rst

.. include:: tables/power_breakdown_016_ffe_array.rst

.. include:: tables/power_breakdown_018_ffe_lane.rst

.. include:: tables/power_breakdown_018_ffe_array.rst

.. include:: tables/power_breakdown_030_ffe_lane.rst

.. include:: tables/power_breakdown_030_ffe_array.rst

.. include:: tables/power_breakdown_030_ffe_lane_4g25.rst

.. include:: tables/power_breakdown_030_ffe_array_4g25.rst

.. include:: tables/power_breakdown_033_ffe_lane.rst

.. include:: tables/power_breakdown_033_ffe_array.rst

.. include:: tables/power_breakdown_033_ffe_lane_4g25.rst

.. include:: tables/power_breakdown_033_ffe_array_4g25.rst

.. include:: tables/power_breakdown_037_ffe_array.rst

.. include:: tables/power_breakdown_037_ffe_array_4g25.rst

.. include:: tables/power_breakdown_040_ffe_array.rst

.. include:: tables/power_breakdown_040_ffe_array_4g25.rst

10.3 What is gated and why
--------------------------

In release 1.1 every register but the accumulators, the statistics counters
and the two banks took a clock edge in every cycle, and a flop whose
content does not change still draws about 1.28 uW at TT through its clock
pin. The breakdown showed two kinds of waste, and release 1.2 gates both
(section 4 lists every gate and its enable):

* Stages that compute words nobody reads. Without ``adc_valid`` the samples
  are random, and the tile's input register took them, so every datapath
  stage computed a new word on 35.6% of the cycles that no port and no
  accumulator reads. The input register now takes a word only with
  ``adc_valid``, and edges 1 to 5 advance only behind a valid word. This
  saves both the clock pins of 1,092 flops on those cycles and the
  switching of the multipliers, adder trees and gradient.
* Registers that hold for many cycles. A tap's coefficient changes on
  about 40% of the cycles, so each tap's four copies are clocked only when
  the coefficient differs from them. The bank's request registers, the
  spine's request and read-data registers and the statistics snapshot
  change on 5.4% of the cycles or fewer, and are clocked on a change or an
  access. The statistics counters are clocked only with an error word.

The gates of the copies, of the bank's request registers and of the
spine's request and read-data registers compare each register with its
input and open on a difference, so those registers hold exactly the values
of release 1.1 in every cycle. The other gates open on valid and access
flags that already existed, and the registers behind them differ from
release 1.1 only in cycles in which no port, accumulator or bank register
reads them.

Release 1.6 gates the decoder's packet buffer, which release 1.5's
breakdown named as the top's largest ungated register group (128 bits
that change on 4.2% of the cycles, 0.186 mW). Its gate opens only in the
states that write it, and the buffer holds exactly the values of release
1.5 in every cycle (section 14.2).

10.4 Candidates not taken
-------------------------

.. table:: Power candidates not taken

   ================================  ===============================================================
   Candidate                         Figures and reason
   ================================  ===============================================================
   one copy for two phases           the gated copies, their gates and comparators draw 0.347 mW a
                                     tile; halving the copies saves at most about 0.1 mW (192 clock
                                     pins on 40% of cycles) and doubles the load on the products'
                                     paths, the tile's second worst at +31 ps at SS in release 1.1
   fewer bits at the products and    the products' paths end at +31 ps and the half sums' at
   half sums                         +26 ps at SS (release 1.1), so no stage has room to take part
                                     of the adder tree
   no synchronous reset on           synthesis folds the reset into the last gate of each data
   datapath registers                cone (an OA211 where an OA21 would do), and the reset net does
                                     not toggle in the workload; the gates' enables need the reset
                                     as well
   clock tree                        the tile's tree drew 1.132 mW; behind the new gates its
                                     subtrees stop with their registers, and no further change was
                                     made to levels or buffer sizes
   power recovery after routing      leakage is 0.010 mW of the tile at TT, so a higher threshold
                                     voltage gains at most that; downsizing was not tried, since the
                                     goals were met without it and it would take setup at SS toward
                                     the +20 ps margin
   top repeaters                     the repair cells and sample band buffers of the top draw
                                     0.437 mW together, and removing them would need a new top
                                     floorplan, which release 1.2 keeps
   ================================  ===============================================================

11 Release 1.3: the 5.0 GBd grade
=================================

The figures of this section are history, from the runs of release 1.3,
except where a run of release 1.4 is named.

11.1 Grades and clocks
----------------------

.. table:: Speed grades of the one layout

   =====================  ==========================  ====================  ================================================
   Grade                  Lanes                       Core clock            Constrained by
   =====================  ==========================  ====================  ================================================
   5.0 GBd (release 1.3)  8 lanes, 4 samples a clock  1.25 GHz, 0.800 ns    the committed constraints, whose period is
                                                                            800 ps unless it is set (section 12.2)
   4.25 GBd               8 lanes, 4 samples a clock  1.0625 GHz, 0.941 ns  the same constraints with the period set to
                                                                            941 ps, which the reset's maximum delay follows.
                                                                            Every port budget is absolute, so every setup
                                                                            slack grows by 141 ps and hold does not change.
   =====================  ==========================  ====================  ================================================

The grade is a new base-layer release (``METAL_REV`` 0x0300, section 3.3).
Function, cycle timing of every port and register, outlines, pins, grid,
bumps, layers, port budgets in picoseconds, margins, spares and ECO stages
are those of release 1.2. Release 1.3's release run timed the flat design
at 0.941 ns once in both modes (``make flat-timing-941``): setup at SS
+171.6 ps and hold 26.9 ps in func, setup +928.0 ps and hold 18.7 ps in
shift (run 027). Release 1.4 signs the 4.25 GBd grade off by itself
(section 12).

11.2 Per-stage budget at 0.800 ns
---------------------------------

Each stage path of the tile has the period less 28 ps of uncertainty and
the 20 ps margin, 752 ps, for clock-to-output, logic, wire, setup and the
skew between its launch and capture registers, with the 5% derate on cells,
wires and the clock tree. The accumulator loop is one register and takes
no skew. Release 1.2's stages needed about 700 ps of cells each, and the
derate on about 230 ps of unshared tree put each capture 41 to 47 ps
behind its launch at SS, so every stage stood within a few picoseconds of
the margin at the new period (run 020).

.. table:: Per-stage budget of the tile at 0.800 ns, SS, after the tree

   ======================================  ==================  ========================  ==========================
   Stage (edges)                           Budget              Worst before (run 020)    Worst at release (run 027)
   ======================================  ==================  ========================  ==========================
   edge 0 to 1: broadcast and multipliers  752 ps              +2.8 ps                   +34.7 ps
   edge 1 to 2: carry-save pair            752 ps              +6.0 ps                   +26.5 ps
   edge 2 to 3: y and decision             752 ps              +14.8 ps                  +47.2 ps
   edge 3 to 4: error                      752 ps              +10.1 ps                  +45.9 ps
   edge 4 to 5: gradient                   752 ps              +3.0 ps                   +29.1 ps
   edge 5 to 6: accumulator loop           752 ps, no skew     +13.2 ps                  +37.8 ps
   edge 6 to 7: copies                     752 ps              +197.7 ps                 +277.4 ps
   clock gate enables                      752 ps less the     +23.4 ps                  +32.9 ps
                                           gate's lead
   ======================================  ==================  ========================  ==========================

A ``cfg_`` input of the top has 800 ps less its 470 ps budget, 28 ps of
uncertainty and the 20 ps margin, 282 ps, for wire, logic and setup. Hold
at FF, against the budget's minimum of 0 ps, takes part of it: the
reference register of the budgets and the ``cfg_`` registers share only
the clock root, and the derates on about 450 ps of tree put the capture
38 ps (func) to 55 ps (shift) behind the reference at FF.

11.3 Timing breakdown before and after
--------------------------------------

The tables are written by ``make timing-breakdown``
(flow/reports/timing_paths.tcl and timing_breakdown.py) at SS after clock
tree synthesis, with propagated clocks. Before: release 1.2's flow with only
the period changed (run 020).

.. include:: tables/timing_breakdown_020_ffe_lane.rst

.. include:: tables/timing_breakdown_020_ffe_array.rst

At release, on release 1.3's layout (run 030, the same as release 1.3's
run 027):

.. include:: tables/timing_breakdown_030_ffe_lane.rst

.. include:: tables/timing_breakdown_030_ffe_array.rst

11.4 What changed and why
-------------------------

Each change came from a line of the breakdown; its expected gain was
committed before the run that measured it (runs 021 and 022).

* Tile: repair at placement, after the tree and after global route aims at
  20 ps of setup slack in place of 0 (run 021). Every stage group rose from
  +2.8 ps or less to +30 ps or more after the tree, for 2.2 points of SLVT.
* Top: the tree adds the tile's measured insertion at the tile pins, read
  from the tile's clock reports, in place of a figure written at release
  1.0 (run 021). The hold misses at the ``adc_`` tile pins went away.
* Receive buffer: each request word lands in a register of its own with
  only the reset between pin and D, and moves into the two stored entries a
  clock later; ready is decoded from the words held. Decoder: the next
  output word, state and index are computed for both levels of
  ``cfg_tx_ready``, which selects between them (run 022, C1 to C3). Words,
  order and every port's cycle timing are release 1.2's, which
  ``make cfg-proof`` proves from reset against release 1.2's units.
* Timing ECO: the top's setup guard is one buffer's cost at SS (30 ps), setup
  is repaired first, and a guarded hold endpoint gets smaller steps, an SLVT
  or LVT buffer and then its own driver at a higher Vt, each kept only while
  its setup at SS keeps the margin (run 022).
* Tile: the read data's output budget is 550 ps, the worse of two routed
  tops' needs (498.2 ps) and about 50 ps for later layouts (section 6, run
  022).

Tried and taken back (run 022): repeaters on ``scan_clk`` (the derate
window of the shift clock stayed at 16.7 ps), a top repair margin of 45 ps
(faster ``cfg_`` paths at FF, 24 hold misses) and a top ECO setup margin of
21.5 ps (no room left for hold).

11.5 Candidates not taken
-------------------------

Run 023 gives the figures of each candidate of the plan. Data-flow
placement guides (+27.3 ps against +30.0 ps) and useful skew (nothing
found within 11 ps) gave no gain and are not used. Clock gate enables
needed no cloning (tile +31.6 ps, top +23.2 ps after the tree). Synthesis
chooses its arithmetic from the clock and takes no path groups, so it runs
as before with the new period. SLVT was spent through the repair margin.

11.6 Power by grade
-------------------

Release 1.3 measured the workload power of the 5.0 GBd grade and scaled
that of the 4.25 GBd grade from it, as the table shows.

.. table:: Workload power at TT by grade (run 027)

   ================  ==================  ================  ===================================================
   Figure            0.800 ns (5.0 GBd)  0.941 ns, scaled  Goals
                                         (history)
   ================  ==================  ================  ===================================================
   tile, ffe_lane    8.148 mW            6.932 mW          8.54 mW at 0.800 ns, 7.37 mW at 0.941 ns (release
                                                           1.2's)
   top cells         6.003 mW            5.107 mW          6.37 mW at 0.800 ns
   array, ffe_array  71.185 mW           60.560 mW         74.70 mW at 0.800 ns, 65.20 mW at 0.941 ns (release
                                                           1.2's)
   ================  ==================  ================  ===================================================

The 0.800 ns figures are sign-off's, on the sustained workload's activity
at TT (run 027). Release 1.3 added no power run at 0.941 ns. Its 0.941 ns
figures scale sign-off's internal and switching power by 0.800/0.941, the
same energy a cycle, and keep its leakage. They are history, since release
1.4 measures the 4.25 GBd grade's power in that grade's own sign-off
(section 12.3).

Leakage at TT is 0.032 mW a tile and 0.019 mW for the top cells. Per cycle
the tile takes 6.52 pJ against release 1.2's 6.21 pJ (+5.0%), and the array
56.9 pJ against 54.3 pJ (+4.8%). Section 10.1 gives the power of both
grades at each corner.

12 Release 1.4: both grades signed off
======================================

Release 1.4 signs off the 4.25 GBd grade by itself, beside the 5.0 GBd
grade, because a chip team times and budgets each grade from its own
signed-off run and takes its power as measured, not scaled. It changes no
RTL, testbench, model, layout script, outline, grid or pin, so its layout
is release 1.3's (commit ``ccb6fe4``) and ``METAL_REV`` reads 0x0300.

12.1 Sign-off configurations
----------------------------

Each level has one sign-off configuration a grade. All four read the same
netlists, parasitics and GDS, and each is judged by the whole sign-off,
bench, mutants, equivalence, DRC and LVS included, since only a whole run
gives SIGNOFF PASS.

.. table:: Sign-off configurations

   ==================  ========  ==================================  =================================  ===========================
   Configuration       Grade     Limits file                         Design description                 Tile run that the top reads
   ==================  ========  ==================================  =================================  ===========================
   ``ffe_lane``        5.0 GBd   signoff/ffe_lane.limits.toml        designs/ffe_lane.json              --
   ``ffe_array``       5.0 GBd   signoff/ffe_array.limits.toml       design.json                        ``ffe_lane``
   ``ffe_lane_4g25``   4.25 GBd  signoff/ffe_lane_4g25.limits.toml   build/designs/ffe_lane_4g25.json   --
   ``ffe_array_4g25``  4.25 GBd  signoff/ffe_array_4g25.limits.toml  build/designs/ffe_array_4g25.json  ``ffe_lane_4g25``
   ==================  ========  ==================================  =================================  ===========================

A configuration is assembled from the files below. The array's
configurations also include signoff/ffe_array.bumps.toml, the feed points
that the bump map's script writes.

.. table:: Files of a sign-off configuration

   ==========================  ======================  ===================================================
   File                        Held for                Contents
   ==========================  ======================  ===================================================
   signoff/NAME.toml           each configuration      the files that it includes, and ``[vars]`` with the
                                                       name, the tile configuration (top), the design
                                                       description, ``core_period_ps`` and the energy goal
   signoff/NAME.limits.toml    each configuration      the locked limits, the ``_4g25`` files being
                                                       the 0.800 ns files with ``core_clk`` at 0.941 ns
   signoff/LEVEL.project.toml  both grades of a level  modes, port budgets or drivers and loads,
                                                       inserted scan, the tile's extra bench, crossings,
                                                       coverage exclusion, and the array's check of its
                                                       bump feed points
   signoff/LEVEL.base.toml,    both grades of a level  files, the design description that ``[vars]``
   signoff/LEVEL.eco.toml                              names, the tile macro of the array and, for an
                                                       ECO, its ``[frozen]`` layers and run name
   ==========================  ======================  ===================================================

Three things follow the grade, because the command takes them from the
configuration:

* The design description. The command runs every bench with the first
  clock's period of the level's design description, so the workload's
  activity, and with it the power and the static drop, comes from a bench
  run at that period. The timing check also compares each clock's target
  with the constraints. ``make grade-designs`` (flow/common/grade_design.py)
  writes each level's 4.25 GBd description, equal to its own but for the
  core clock's period and target of 0.941 ns. An ECO variant gets its own
  beside its other descriptions (build/eco/NAME/designs/).
* The tile run that the top reads. The top counts each tile copy with the
  power and verdict of a tile run, so ``ffe_array`` reads
  build/signoff/ffe_lane/report.json and ``ffe_array_4g25`` reads
  build/signoff/ffe_lane_4g25/report.json (build/eco/NAME/signoff/ for an
  ECO variant), and make signs off each grade's tile before its top.
* The run name of an ECO variant, which carries the grade
  (``ffe_lane-eco``, ``ffe_array-eco``, ``ffe_lane_4g25-eco``,
  ``ffe_array_4g25-eco``). Each has its own output folder,
  build/eco/NAME/signoff/CONFIGURATION, and its own rows in
  runs/signoff.csv, so neither grade's run overwrites the other's.

CI reads both 4.25 GBd configurations with their design descriptions
(sign-off's ``lock`` and ``design`` checks) on every landing.

12.2 Core period
----------------

The core period is set in one place. constraints/core_clock.sdc sets
``core_period`` to 800 ps, or to the value of the environment variable
``CORE_PERIOD_PS`` when it is set. The functional constraints of both
levels and the top's shift constraints read it, and use it twice:

* ``create_clock -period $core_period`` on ``clk`` in functional mode.
* The top's maximum delay from ``rst_n``, one core period in both modes.

No other value of the constraints names the period. The port budgets are
fixed times (section 6) and stay as they are at 0.941 ns. The layout is
built at the default of 800 ps. Every run of the 4.25 GBd grade sets
``CORE_PERIOD_PS`` to 941. The grade's sign-off configurations pass their
``core_period_ps`` to each mode, and ``make flat-timing-941``, the grade's
hand-off SDC and its power tables set it themselves. The tile's Liberty
views hold no period, so one set a corner serves both grades.

12.3 Goals of the 4.25 GBd grade
--------------------------------

The goals of the grade are those of release 1.2, judged on the grade's own
bench run at 0.941 ns, and its margins are those of every release. Setup
grows by about 141 ps and hold does not depend on the period, so a miss in
this grade points to its configuration or constraints, not to the layout.
The expected figures below scale release 1.3's power split (section 11.6)
and the static drops with it, add 141 ps to run 027's setup slacks, keep
its hold slacks, and give its flat timing at 0.941 ns.

.. table:: Goals and results of the 4.25 GBd grade

   =================================  =============  ====================  ==================
   Figure                             Goal or limit  Expected              Measured (run 030)
   =================================  =============  ====================  ==================
   ``power_mw``, ``ffe_lane_4g25``    7.37 mW        about 6.93 mW         6.924 mW
   ``power_mw``, ``ffe_array_4g25``   65.20 mW       about 60.6 mW         60.496 mW
   top cells, from the breakdown      6.21 mW        about 5.1 mW          5.101 mW
   static drop at the workload, tile  0.5%           about 0.29%           0.290%
   static drop at the workload, top   1.9%           about 1.0%            0.993%
   flat static drop at 1.25 x power   3%             about 1.7%            1.689%
   setup at SS, func, tile / array    +20 ps         about +180 / +161 ps  +180.5 / +161.2 ps
   hold at SS and FF, tile / array    10 ps          +12.0 / +14.0 ps      +12.0 / +14.0 ps
   flat setup at SS, func / shift     +20 ps         +171.6 / +928.0 ps    +171.6 / +928.0 ps
   flat hold at FF, func / shift      10 ps          +12.0 / +11.8 ps      +12.0 / +11.8 ps
   hand-off SDC against sign-off      within 3 ps    --                    12 of 12 cases
   =================================  =============  ====================  ==================

12.4 Same layout
----------------

``make same-layout`` proves that the layout is release 1.3's. It builds
commit ``ccb6fe4`` in a clone of the repository at the same thread count,
which every final stamp records, and compares each level's final files
with this build's. The final DEF and netlist must be byte-equal, the stamps
must end in the same tool versions and settings, and the two GDS files must
show no difference in a layout comparison, since the GDS writer puts the
date into every file. ``make same-layout-bad`` shows that a changed copy of
each file fails the comparison. In the release run (run 030) the final
DEF and netlist of both levels were byte-equal to those of ``ccb6fe4``,
and the GDS files differed only in their dates.

Release 1.5 changes the layout, so ``make signoff`` compares it with
release 1.4's on what a base-layer release keeps instead (section 13.5),
and ``make same-layout`` stays as the proof of release 1.4.

13 Release 1.5: scan order and hold budgets
===========================================

Release 1.4 measured why the tile held 703 hold buffers and the top 848
(run 030, on release 1.3's layout). Most served scan links between
registers of two different clock gates, because the chains were stitched
by location alone, and 113 of the tile's served input ports whose minimum
delay was 0. Release 1.5 removes them at their cause. It is a base-layer
release, so ``METAL_REV`` reads 0x0400 (section 3.3), and it keeps the
testbenches, models, locked limits, outline, grid, pins and spare
clusters of release 1.4.

13.1 Scan order
---------------

The chains are still stitched after global placement, ahead of detailed
placement and the clock tree. Each scan flop is taken to a group: the
clock gate behind its clock pin, traced back through buffers, or the free
clock for an ungated or spare flop. Groups go to chains west to east by
their centre, and the group at the boundary between two chains is split
by x, so that each chain keeps its length of release 1.4 (1,027 and 1,028
flops in the tile, 1,456 and 1,456 at the top) and with it its inversion.
Each chain then takes its groups nearest first from its ``scan_in`` pin,
and each group in the shorter of two orders: columns 6 um wide, down and up
alternately, or nearest neighbour from the last flop.

The stitch stays ahead of the clock tree, although the tree's leaf clusters
are unknown there, for these reasons:

* The netlist that detailed placement, the tree builder and every repair
  see is the final one, so the hold repair after the tree works on the
  links as they stay.
* Links within one gate gave 0.4 ps of median skew and took a hold buffer
  in 2% of cases in release 1.4 (run 030). Ordering them by leaf cluster
  could gain a few buffers at most, and a stitch after the tree would undo
  the placement of the hold repair on every changed link.
* The tree builder clusters a gate's sinks by location, and the order
  within a group follows location too.

Every link of each chain is classed once, as within one gate, between two
gates, or touching an ungated or spare flop, so that the classes sum to the
level's links (``make hold-cause``, ``make hold-cause-ffe_array``). Scan
wire is the routed length of the nets from each flop's QN to the next SI,
taken whole, with the share that the scan pins add to nets that also feed
logic given as "scan branches". The tables below give both levels before
(release 1.4, run 030's layout) and after (run 033).

.. table:: Scan links of the tile's chains

   =====  =======  ============  ===========  ===================  ===========  ===================
   Chain  Release  Within one    Between two  Ungated or spare     Scan wire    Hold buffers on
                   gate          gates        (spare)              routed, um   scan links
   =====  =======  ============  ===========  ===================  ===========  ===================
   0      1.4      584           369          73 (43)              9,488.7      299
   0      1.5      921           13           92 (63)              10,971.4     41
   1      1.4      599           360          68 (48)              9,577.4      280
   1      1.5      1,019         8            0 (0)                8,699.4      38
   =====  =======  ============  ===========  ===================  ===========  ===================

.. table:: Scan links of the top's chains

   =====  =======  ============  ===========  ===================  ===========  ===================
   Chain  Release  Within one    Between two  Ungated or spare     Scan wire    Hold buffers on
                   gate          gates        (spare)              routed, um   scan links
   =====  =======  ============  ===========  ===================  ===========  ===================
   16     1.4      613           526          316 (21)             11,145.4     475
   16     1.5      1,421         34           0 (0)                8,412.8      12
   17     1.4      143           187          1,125 (20)           9,896.5      246
   17     1.5      179           6            1,270 (35)           11,203.6     32
   =====  =======  ============  ===========  ===================  ===========  ===================

The hold buffers counted are those on links between flops. Port links held
6 in the tile and 5 at the top in release 1.4, and 8 and 12 in release 1.5.
The tile's cross-gate links fell from 729 to 21, and those at the top from
713 to 40. The tile's scan wire grew by 3.2% (19,066 to 19,671 um), and
its scan branches from 3,542 to 4,172 um, because a gate's registers are
spread wider than a column. The top's fell by 6.8% (21,042 to 19,616 um).

13.2 Hold buffers by cause
--------------------------

``make hold-cause`` and ``make hold-cause-ffe_array`` class every hold
buffer by the path that it serves, at FF, in the sign-off modes and in the
layout's own constraints, which time ``scan_en`` as data. The tables give
release 1.4's layout (run 030) and release 1.5's (run 033). A class with
no buffer in either release is left out.

.. table:: Hold buffers of the tile by cause

   ==============================  ===========  ===========
   Cause                           Release 1.4  Release 1.5
   ==============================  ===========  ===========
   scan link, gate to other gate   474          11
   scan link, gated to free        38           0
   scan link, free to gated        34           0
   scan link, within one gate      29           54
   scan link, free to free         4            14
   input port to gated             95           114
   input port to free              18           4
   scan input port                 6            8
   scan enable tree                5            14
   data, gated to gated            0            5
   all                             703          224
   ==============================  ===========  ===========

.. table:: Hold buffers of the top by cause

   ==============================  ===========  ===========
   Cause                           Release 1.4  Release 1.5
   ==============================  ===========  ===========
   scan link, gate to other gate   322          14
   scan link, free to gated        179          2
   scan link, gated to free        169          0
   scan link, free to free         45           28
   input port to free              78           100
   scan input port                 5            12
   data, tile to free or gated     24           4
   data, between top registers     18           56
   on several kinds of path        8            3
   all                             848          219
   ==============================  ===========  ===========

The scan links that cross between gates account for nearly all of the
fall. The tile's input ports take more buffers than before (118 against
113), because the samples reach the tile up to 19 ps before the mean clock
arrival once the top's clock spread is counted without reconvergence
credit, and their budget is now -30 ps rather than 0 (section 6).

13.3 Tile input hold budgets
----------------------------

Section 6 gives the budgets and how they were measured. Two figures of
the tile moved with the new layout. The tile's clock tree is 14 ps faster
at SS (mean insertion 202.8 against 217.0 ps), so the samples reach the
tile later against its own mean arrival, and the sample inputs' maximum
delay grows from 400 to 410 ps. The tile's reference register for the
minimum delays arrives at 103.2 ps at FF and 193.7 ps at SS.

13.4 Repair and pins
--------------------

Clock inverters (``CKINVDC*``) are kept from repair at both levels. The
clock trees use buffers alone, and release 1.4's repair had put a
``CKINVDCx20`` on a scan link of chain 17 (``rebuffer1002``, from
``u_decoder.request_wdata[7]`` to ``u_supervisor.gen_lane[6]``). Release
1.5 has none off the clock network. The trees' buffer masters (BUFx3 to
BUFx16f, and BUFx2 at the top, where they buffer ``scan_clk`` ahead of
the clock mux) also serve as ordinary buffers, so the hold-cause record
counts their cells off the clock network by where they sit: 112 in the
tile, of which 84 are hold buffers, and 2,474 at the top, of which 200 are
hold buffers, none of them a clock inverter.

The top's east pins are placed from a table of release 1.4's layout
(flow/ffe_array/east_pins.tsv, written by flow/common/pin_table.py from
the pin stage of commit ``841e64a``). The pin placer's result follows the
netlist, and the new ``METAL_REV`` alone moved 83 of the 120 east pins.

The timing ECO reads the input-port paths' hold at SS in both modes as
well as at FF at the tile, and at both levels a session that is given a
check by name (``func:ss:hold``) writes its rows apart from the setup
session of the same corner. Every ECO is judged on hold at SS as well as
at FF. A step that the ECO tries and takes back can leave its nets
without their detailed wires, so every unrouted net with two pins or more
is routed again before the check.

13.5 What stays
---------------

The same-layout step of ``make signoff`` compared the layout with release
1.3's and can't pass on a new base layer. In its place, ``make kept-layout``
builds release 1.4 (commit ``841e64a``) in a clone at the same thread count
and compares each level's final DEF with this build's: die area, rows and
core outline, every pin's layer, shapes and side, the power grid's wires
and vias, and every spare cell's name, master, location and orientation.
Every category must be equal and none may be empty. ``make kept-layout-bad``
shows that a moved pin, a moved spare and a moved strap at each level all
fail, as does a DEF without spares or a missing one. ``make same-layout``
remains the proof of release 1.4. Equivalence of each final netlist to the
RTL is sign-off's.

13.6 Targets and results
------------------------

The release's targets are measured on its layout in run 033 and given
below. The margins of every release and the limits of sections 7 and 8
are met as before, and the README gives every target.

.. table:: Targets of release 1.5 (run 033)

   ======================================  =====================  =============================
   Target                                  Limit or goal          Result
   ======================================  =====================  =============================
   tile hold buffers                       250 or fewer           224
   hold buffers on scan links, tile / top  144 / 180 (a quarter   79 / 44
                                           of release 1.4's)
   cross-gate links, tile / top            stated per chain       13 and 8 / 34 and 6
   power at TT, tile, 0.800 / 0.941 ns     8.148 / 6.924 mW       8.009 / 6.806 mW
   power at TT, array, 0.800 / 0.941 ns    71.185 / 60.496 mW     70.088 / 59.562 mW
   power at TT, top cells                  6.003 / 5.101 mW       6.020 / 5.115 mW, missed
   setup at SS, tile / array, 0.800 ns     +20 ps                 +36.7 / +21.5 ps
   hold at SS and FF, tile / array         10 ps                  +14.0 / +14.2 ps
   flat setup / hold, 0.800 ns             +20 / 10 ps            +32.5 / +14.0 ps
   tile minimum budgets against the top    no arrival earlier     ``rst_n`` 1.1 ps earlier,
                                                                  missed
   outline, pins, grid, spares             release 1.4's          equal
   ======================================  =====================  =============================

14 Release 1.6: tile budgets as the contract
============================================

Release 1.5 was signed off by the sign-off command in all four
configurations, but two of the project's own steps failed: the tile's
minimum budget on ``rst_n`` was 1.1 ps above the top's arrival, and the
top cells drew 0.3% more than in release 1.4. Release 1.6 closes both at
their cause. The tile keeps release 1.5's RTL, constraints and layout, and
its final DEF and netlist equal those of a build of commit ``9b66c0b``
byte for byte, so its timing, power and sign-off figures are release
1.5's. Only the top's base layers change, and ``METAL_REV`` reads 0x0500
(section 3.3).

14.1 Tile budgets as the contract
---------------------------------

The tile's minimum input budgets (section 6) stay as release 1.5 set
them, and the top is built to meet them. Deriving them again from a routed
top does not converge. New budgets change the tile's constraints, so the
tile is rebuilt, and in run 032 a rebuild on new budgets alone moved the
tile's reference register from 97.0 to 103.2 ps at FF and from 182.7 to
193.7 ps at SS. The top built over that tile then moves the arrivals again.

The top's hold repair after the tree and on the global routes, and its
timing ECO, time the tiles by budget views
(``build/ffe_array/budget_views``), which ``flow/common/budget_views.py``
writes from the tile's own views. In each view, every entry of an input's
hold table is raised to a floor: the input's minimum budget, plus the early
clock arrival of the register that the budget counts from (read by
``flow/reports/tile_min_budgets.tcl`` on the routed tile at the view's
corner, the larger of both modes), less the hold uncertainty of the top's
constraints (8 ps), which the top's hold check adds again. An input meets
its budget exactly where the top's hold check against the budget view
meets zero, so the repairs' own hold margins stand above every budget: 10
ps after the tree and on the global routes, and 14 ps in the timing ECO,
which now repairs hold at SS in both modes as well as at FF. The views
change hold checks alone, so placement, setup repair and the tree are
unchanged. Reports, ``make tile-budgets`` and sign-off read the tile's own
views.

.. table:: Floors of the budget views, ps from the tile's clk pin

   ==================================  ======  =======  =======
   Inputs                              Budget  SS       FF
   ==================================  ======  =======  =======
   ``adc_data``, ``adc_valid``         -30     155.7    65.2
   ``scan_in``                         -25     160.7    70.2
   ``scan_en``                         0       185.7    95.2
   ``csr_*``                           17      202.7    112.2
   ``adapt_*``                         35      220.7    130.2
   ``rst_n``                           38      223.7    133.2
   ==================================  ======  =======  =======

``make tile-budgets`` compares the top's earliest arrival at every tile
pin of every instance, at SS and FF in both modes, with each group's
budget, and its latest arrival at SS with each group's maximum. Both
sides read their budgets from the tile's constraints. The table is
written before the check fails on a group.

14.2 Packet buffer gate
-----------------------

The decoder's packet buffer (``u_decoder.buffer``, eight 16-bit words) is
clocked through a gate of its own, ``u_decoder.u_buffer_gate``. The buffer
is written in two states only: ``COLLECT``, where a write packet's data
words land, and ``WAIT``, where read data returns. The gate's enable is
therefore reset, or the decoder's state register at ``COLLECT`` or
``WAIT``. The header, status code, state, index, request register and
response registers stay on the free clock.

``read_valid`` is not a term of the enable and stays the select at the
buffer's D side. It is the OR of the top bank's valid and the sixteen
read-return valids of the spine, which start at the west end and reached
the buffer's D pins with +37.4 ps at SS and 0.800 ns in release 1.5 (run
033). On the gate's enable the same path would meet the gate's earlier
clock and its larger setup time (47.6 against 15.3 ps) and end near
-60 ps. The enable's own path starts at the state register beside the
gate and has +318.3 ps at SS, and the buffer's D pins keep +134.4 ps
(run 037).

The buffer is written in exactly the cycles of release 1.5, and the gate
is open in each of them, so no port or register changes its behaviour or
cycle timing. The gate's test enable is ``scan_en``. Its 128 flops form a
gate group of their own in the top's scan order, so the top's links within
one gate grow from 1,600 to 1,728 while its 40 links between two gates
stay. The decoder proof (``make cfg-proof``) compares the decoder, gate
included, with release 1.2's from reset for either value of ``scan_en``,
and a mutant without ``WAIT`` in the enable is found different.

14.3 Top cells' power
---------------------

Release 1.5's breakdown of both levels and grades (run 035, from the
sign-off of run 033) places the rise from 6.003 to 6.020 mW in the top's
registers, which draw 0.073 mW more, while the repair cells draw 0.041 mW
and the hold buffers 0.026 mW less. No register group changes its change
rate. Matching the 2,890 registers of both releases by name, 543 were
sized up after the clock tree (+0.091 mW), 126 sized down (-0.013 mW) and
the other 2,221 changed at most their threshold voltage (-0.005 mW): the
repair after release 1.5's tree resized 2,051 cells up and inserted 21
buffers, where release 1.4's inserted 2,095. The largest units are the lane spines (+0.041 mW), the
supervisor (+0.023 mW) and the statistics (+0.014 mW). The functional
wiring of the new placement, which release 1.5 gave as the cause, does
not show: registers that kept their cell draw the same.

The sizing follows the timing of the repair and no single group, so the
fix takes the group whose clock pins draw the most on cycles on which it
does not change: the decoder's packet buffer (0.186 mW in run 033, 128
flops that change on 4.2% of the cycles, whose clock pins draw
0.185 mW).
Its gate is open on 787 of the workload's 3,727 cycles (17 in
``COLLECT``, 760 in ``WAIT`` and 10 in reset), so the expected saving is
the clock pins' power on the other 78.9% of the cycles less the gate's own
(about 1 uW): 0.145 mW at 0.800 ns and 0.123 mW at 0.941 ns. The clock
tree's buffers that drive those pins could save up to about 0.04 mW more,
which was not counted.

Run 037 measured the release's power with the gate in place. The
buffer's registers draw 0.040 mW at 0.800 ns and 0.034 mW at 0.941 ns
(release 1.5: 0.186 and 0.158 mW), a saving of 0.146 and 0.124 mW against
the 0.145 and 0.123 mW expected. The top cells draw 0.206 and 0.175 mW
less than in release 1.5, below release 1.4's goal in both grades.

.. table:: Top cells' power by group at TT in mW (runs 030, 033, 037)

   ===================  ==============  ==============  ==============
   Group                Release 1.4     Release 1.5     Release 1.6
                        0.800 / 0.941   0.800 / 0.941   0.800 / 0.941
   ===================  ==============  ==============  ==============
   registers            3.052 / 2.592   3.125 / 2.655   2.963 / 2.516
   clock tree buffers   1.700 / 1.444   1.706 / 1.449   1.648 / 1.400
   combinational        1.143 / 0.973   1.106 / 0.941   1.118 / 0.951
   hold buffers         0.041 / 0.035   0.015 / 0.013   0.017 / 0.015
   clock gates          0.031 / 0.026   0.031 / 0.026   0.032 / 0.027
   spares               0.037 / 0.031   0.037 / 0.031   0.037 / 0.031
   top cells            6.003 / 5.101   6.020 / 5.115   5.814 / 4.940
   ===================  ==============  ==============  ==============

Of the registers' fall of 0.162 mW at 0.800 ns, the packet buffer gives
0.146 mW. The clock tree's buffers draw 0.058 mW less, of which the
unit table puts 0.056 mW in the tree below the trunk; the part of it that
belongs to the buffers behind the gate was not separated. The breakdown's whole tables of run 037 are in section
10.

14.4 Repair at the top
----------------------

The repair after the tree and on the global routes placed 194 hold
buffers (release 1.5: 189), and the timing ECO 99 more (release 1.5: 30),
so the top holds 293 (run 037). Of these, 28 hold the tile pins to their
budgets (``rst_n`` and ``adapt_*`` at FF), and 113 serve the ``cfg_``
input ports (100 in release 1.5). The gated packet buffer's paths to the
response registers took 22 more.

The layout's own constraints time functional mode alone, and the input
ports' paths into the decoder hold 9 ps less at shift FF than at func FF,
because in shift mode the decoder's registers lie further behind the mean
clock arrival that the ports count from (45.7 against 36.5 ps at FF at
the receive buffer's landing register). The timing ECO repairs them in a
narrow window: the
``cfg_tx_ready`` paths of the response registers had about 52 ps of setup
at SS and needed up to 17 ps of hold at shift FF. Run 036 found two
faults of the ECO at the top in that window and mended both:

* With a guard of one buffer's cost (30 ps), an endpoint whose setup lay
  just above the guard took two BUFx2 on the ``cfg_tx_ready`` trunk
  (57.7 ps at SS), which left 26 endpoints under the setup margin (the
  worst at -5.1 ps). The guard at the top now covers two buffers (60 ps).
* Guarded endpoints had one fast buffer and a driver step. The landing
  register of ``cfg_rx_valid`` started at -0.9 ps and ended at 10.8 ps,
  with 36.6 ps of setup left, because the price of 2.5 held back a second
  buffer. Measured on five such endpoints, a fast buffer costs 1.85 to
  2.17 times its hold gain, so two fast buffers are allowed, priced at
  2.2.

The tile's ECO keeps one fast buffer and the price of 2.5, and its result
equals release 1.5's.

14.5 What stays
---------------

``make kept-layout`` takes release 1.5 (commit ``9b66c0b``) as its
reference and compares outline, rows, pins, grid wires and vias, and spare
cells at both levels as in section 13.5. It also compares the tile's final
DEF and netlist with the reference build's byte for byte, and
``make kept-layout-bad`` sees a changed and a missing copy of each fail.
The scan order by clock gate (section 13.1), the hold repair at SS and FF
and release 1.5's hold buffer targets stay.

14.6 Targets and results
------------------------

The release run (run 037) met every target and goal, and ``make
signoff`` passed all 52 of its steps.

.. table:: Release 1.6's targets and results (run 037)

   ======================================  =====================  ================================
   Target                                  Limit or goal          Result
   ======================================  =====================  ================================
   power at TT, top cells, 0.800 / 0.941   6.003 / 5.101 mW       5.814 / 4.940 mW
   ns                                      (release 1.4)
   power at TT, array, 0.800 / 0.941 ns    70.088 / 59.562 mW     69.882 / 59.387 mW
                                           (release 1.5)
   power at TT, tile, 0.800 / 0.941 ns     8.148 / 6.924 mW       8.009 / 6.806 mW
                                           (release 1.4)
   tile hold buffers                       250 or fewer           224
   hold buffers on scan links, tile / top  144 / 180 (a quarter   79 / 47
                                           of release 1.4's)
   setup at SS, tile / array, 0.800 ns     +20 ps                 +36.7 / +23.0 ps
   setup at SS, tile / array, 0.941 ns     +20 ps                 +177.7 / +164.1 ps
   hold at SS and FF, tile / array, both   10 ps                  +14.0 / +14.0 ps
   modes and grades
   flat setup at SS, 0.800 / 0.941 ns      +20 ps                 +26.7 / +167.7 ps
   flat hold at SS and FF, both modes      10 ps                  +14.0 ps (FF, both grades)
   tile minimum budgets, least margin      0 or more              +14.7 ps (``adapt_*``, func FF)
   tile maximum budgets, least margin      0 or more              +12.4 ps (``adc_data``, SS)
   static drop, tile / top, 0.800 ns       0.5% / 1.9%            0.370% / 1.147%
   static drop, flat at 1.25 times the     3%                     2.007% / 1.705%
   power, 0.800 / 0.941 ns
   SLVT share of the final netlist, tile   stated                 24.8% / 5.6%
   / top
   router violations, DRC, LVS             0, clean, pass         0, clean, pass
   scan shift, capture, scan enable        pass, bad input fails  pass, bad inputs fail
   outline, pins, grid, spares             release 1.5's          equal
   tile's final DEF and netlist            release 1.5's          byte-equal
   ======================================  =====================  ================================

15 Release 1.7: ready at reset and sustained power
==================================================

Release 1.7 changes one line of the top's RTL and the window of the power
measurement. The tile keeps release 1.6's RTL, constraints and layout (its
final DEF and netlist equal a build of ``134c514`` byte for byte). The top
gets new base layers, and ``METAL_REV`` reads 0x0600 (section 3.3).

15.1 Receive ready at reset
---------------------------

``cfg_rx_ready`` is decoded from the receive buffer's registers and from
the top reset register: it is 0 while that register is 1 (section 5). The
register takes the synchronizer's output at the first edge after ``rst_n``
falls and the top logic takes its reset at the second, so ready is 0 after
the first edge and no request word is transferred at the edge at which the
buffer is reset. One register orders the reset and closes the port, so
they cannot disagree on the edge, which a second sampler of the
asynchronously asserted synchronizer output could. The locked array bench
checks every request word against the reset (``test=reset_traffic``), and
``make cfg-proof`` proves the buffer equal to release 1.2's with ready
masked by the reset register, and the decoder equal to release 1.2's
around it.

15.2 Sustained workload window
------------------------------

Power, and each level's static drop at that power, are taken over the
sustained part of the workload run, from the bench's ``FIGURE
sustained_from_ns`` (16 cycles into the 2,400 cycles of samples) to
``FIGURE sustained_to_ns`` (their end), when all eight lanes take a word
every cycle. Every sign-off configuration of both levels and grades
includes ``signoff/workload.sustained.toml``, and the flat drop takes those
runs' instance power at 1.25 times its value.

The energy goals of releases 1.4 to 1.6 were set on the whole run, whose
third without samples draws little. They are judged on that window:
``make power-whole`` runs the power check alone with
``signoff/NAME.whole.toml`` in place of the window, and the breakdown of
section 10.2 reads those runs, with the register change counts of the
same run, and judges the goals of the tile, the top cells and the array.
A run of the power check alone counts no tile power at the top, so the
array's whole-run power is the top cells' plus eight times the tile's.

15.3 Hold padding at the top
----------------------------

The top's hold repair after the tree and on the global routes pads with
LVT buffers. The ``cfg_`` input-port paths need about 40 ps of hold delay
at FF within about 100 ps of setup at SS, so their padding may cost at
most 2.3 ps of setup a ps of hold. RVT buffers cost 2.1 to 2.5 there and
LVT ones 2.0 to 2.2 (run 036); with RVT padding the first top of this
release left the timing ECO no room on eighteen ``cfg_tx_*`` endpoints at
shift FF (run 039).

15.4 Targets and results
------------------------

The release run (run 040) met every target and goal but one locked
limit: the 5.0 GBd tile's drop at the sustained power, which
signoff/pending lists, with the top's levels check that follows it.

.. table:: Release 1.7's targets and results (run 040)

   ======================================  =====================  ================================
   Target                                  Limit or goal          Result
   ======================================  =====================  ================================
   no request word taken at an edge of     locked bench           pass, both grades
   the top logic's reset
   power at TT over the whole run, top     6.003 / 5.101 mW       5.814 / 4.940 mW
   cells, 0.800 / 0.941 ns                 (release 1.4)
   power at TT over the whole run, array,  70.088 / 59.562 mW     69.882 / 59.387 mW
   0.800 / 0.941 ns                        (release 1.5)
   power at TT over the whole run, tile,   8.148 / 6.924 mW       8.009 / 6.806 mW
   0.800 / 0.941 ns                        (release 1.4)
   sustained power at TT, tile / top       stated                 11.971 / 6.995 / 102.765 mW,
   cells / array, 0.800 / 0.941 ns                                10.171 / 5.943 / 87.312 mW
   static drop, tile, 0.800 / 0.941 ns     0.5%                   0.568% (missed) / 0.483%
   static drop, top, 0.800 / 0.941 ns      1.9%                   1.629% / 1.384%
   static drop, flat at 1.25 times the     3%                     2.904% / 2.467%
   power, 0.800 / 0.941 ns
   setup at SS, tile / array, 0.800 ns     +20 ps                 +36.7 / +22.1 ps
   setup at SS, tile / array, 0.941 ns     +20 ps                 +177.7 / +163.1 ps
   hold at SS and FF, tile / array, both   10 ps                  +14.0 / +11.7 ps
   modes and grades
   flat setup at SS, 0.800 / 0.941 ns      +20 ps                 +31.8 / +172.8 ps
   flat hold at SS and FF, both modes      10 ps                  +12.3 ps (FF, both grades)
   tile minimum budgets, least margin      0 or more              +3.1 ps (``adc_valid``, shift
                                                                  SS)
   tile maximum budgets, least margin      0 or more              +10.1 ps (``adc_data``, SS)
   hold buffers, tile / top                250 / stated           224 / 301
   SLVT share of the final netlist, tile   stated                 24.8% / 4.9%
   / top
   router violations, DRC, LVS             0, clean, pass         0, clean, pass
   outline, pins, grid, spares             release 1.6's          equal
   tile's final DEF and netlist            release 1.6's          byte-equal
   ``METAL_REV``                           raised with new base   0x0600
                                           layers
   ======================================  =====================  ================================
