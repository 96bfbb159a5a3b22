..
   ----------------------------------------------------------------------
   interface.rst: ports, packets and registers of KOFU-FFE
   ----------------------------------------------------------------------

==========================================
KOFU-FFE Receive Equalizer Array Interface
==========================================

1 Conventions
=============

Every port is synchronous to the rising edge of ``clk`` (``scan_clk`` in
shift mode). A transfer on a valid/ready pair happens at an edge where both
are 1. A word offered while ``cfg_rx_ready`` is 0 is not taken, and the
fabric may change or withdraw it. Edges are counted as in the
specification, section 2.3. All data outputs, ``cfg_tx_first`` and
``cfg_tx_last`` included, are driven to 0 in every cycle in which their
valid is 0, so an output is defined in every cycle. Reserved register bits
read 0 and ignore writes.

2 Top-level ports (``ffe_array``)
=================================

The top-level ports are listed below. ``L`` is the lane number (0 to 7).

.. table:: Top-level ports

   =====================  =====  =====  ===================================================================
   Port                   Dir    Bits   Function
   =====================  =====  =====  ===================================================================
   ``clk``                in     1      core clock from the PLL, 1.25 GHz (1.0625 GHz for 4.25 GBd)
   ``rst_n``              in     1      reset, asserted asynchronously, active low
   ``adc_data_L``         in     24     four samples of lane L, sample 0 oldest in [5:0]
   ``adc_valid_L``        in     1      ``adc_data_L`` holds a word
   ``pcs_data``           out    32     decisions, lane L phase P at bit 4L+P
   ``pcs_valid``          out    8      bit L: lane L's four bits of ``pcs_data`` hold a word
   ``cfg_rx_data``        in     16     configuration request word
   ``cfg_rx_first``       in     1      the word is the first (header) word of a request
   ``cfg_rx_last``        in     1      the word is the last word of a request
   ``cfg_rx_valid``       in     1      request word valid
   ``cfg_rx_ready``       out    1      the decoder takes a request word
   ``cfg_tx_data``        out    16     response word
   ``cfg_tx_first``       out    1      the word is the first (status) word of a response
   ``cfg_tx_last``        out    1      the word is the last word of a response
   ``cfg_tx_valid``       out    1      response word valid
   ``cfg_tx_ready``       in     1      the fabric takes a response word
   ``scan_clk``           in     1      scan shift clock, 100 MHz
   ``test_mode``          in     1      1 selects ``scan_clk`` as the core clock
   ``scan_en``            in     1      1 shifts the scan chains
   ``scan_in``            in     18     chain inputs, chain 2L+C is lane L chain C, 16 and 17 are the top's
   ``scan_out``           out    18     chain outputs, numbered as ``scan_in``
   =====================  =====  =====  ===================================================================

Every ``cfg_tx_*`` and ``pcs_*`` output is a flop output. ``cfg_rx_ready``
is decoded from registers alone: the receive buffer's count of words held
and the top reset register (specification, sections 5 and 11.4), so it
is stable between edges.
The samples are two's complement, from -32 to +31. A decision bit is 1 for
+1 and 0 for -1. ``test_mode`` and ``scan_en`` are 0 in functional mode.

3 Configuration packets
=======================

3.1 Requests
------------

A request is one header word followed by its data words. The header carries
``cfg_rx_first`` = 1 and the final word carries ``cfg_rx_last`` = 1. A read
request is the header alone, with both markers set.

.. table:: Request header

   ========  ==========  =============================================================
   Bits      Field       Meaning
   ========  ==========  =============================================================
   [15]      ``WRITE``   1 for a write, 0 for a read
   [14:11]   ``TARGET``  0 to 7 lane L's tile registers, 8 top registers, 9 statistics
   [10:5]    ``ADDR``    first register address
   [4:3]     reserved    sent as 0, ignored
   [2:0]     ``COUNT``   number of registers minus 1 (1 to 8 registers)
   ========  ==========  =============================================================

A write request carries ``COUNT + 1`` data words for the addresses ``ADDR``,
``ADDR + 1`` and so on, modulo 64. A read request reads the same addresses.

3.2 Responses
-------------

Every request that is framed correctly or that fails gets exactly one
response. The response opens with a status word (``cfg_tx_first`` = 1). A
successful read adds ``COUNT + 1`` data words in address order. The final
word carries ``cfg_tx_last`` = 1.

.. table:: Status word

   ========  ==========  ==========================================================
   Bits      Field       Meaning
   ========  ==========  ==========================================================
   [15:12]   ``CODE``    0 done, 1 framing error, 2 unknown target
   [11:0]    ``ECHO``    bits [11:0] of the request header
   ========  ==========  ==========================================================

A request with an error writes nothing and its response is the status word
alone. Requests are executed and answered in the order they arrive.

3.3 Framing and resynchronisation
---------------------------------

The decoder is either between packets or inside one. Between packets it
drops every word without ``cfg_rx_first`` and sends no response for it. This
is the state after reset, so the tail of a request cut by a reset is dropped
and the first request after it is taken from its header.

Inside a packet the decoder expects exactly ``COUNT + 2`` words for a write
and one word for a read. The framing errors are:

* ``cfg_rx_last`` on a word before the expected last word. The packet ends
  with a framing-error response.
* No ``cfg_rx_last`` on the expected last word. The packet ends with a
  framing-error response and the decoder is between packets, so it drops the
  words up to the next header.
* ``cfg_rx_first`` on any word after the header. The open packet ends with a
  framing-error response, and the word that carries the marker is taken as
  the header of a new packet.

A header with ``TARGET`` above 9 is answered with code 2 once its packet is
complete and framed correctly.

3.4 Flow control
----------------

``cfg_rx_ready`` comes from a two-word buffer. It is 0 after every edge
after which the top logic is in reset at the next edge: after the first
edge after ``rst_n`` falls and until E4, so no word is taken at an edge at
which the top logic is in reset (specification, section 5). It rises after
E4 when ``rst_n`` stays high, and falls when the buffer is full.

The decoder takes one buffered word at each edge at which it is idle or
collecting a write's data, from the edge after the word's transfer (a
header that ends a packet early waits until the decoder is idle). It is
idle from the edge that loads a response's last word into the ``cfg_tx``
registers, so it takes the next request while that word waits for
``cfg_tx_ready``. Between those edges, while a request executes, it takes
no word, and the buffer fills.

The ``cfg_tx`` output registers load a new word at an edge where
``cfg_tx_valid`` is 0 or ``cfg_tx_ready`` is 1, so ``cfg_tx_ready`` acts at
the same edge and every response word is sent exactly once and in order. A
reset ends a response in progress. ``cfg_tx_valid`` is 0 after the second
edge after ``rst_n`` falls, the first at which the top logic is in reset
(specification, section 5), and requests outstanding at reset get no
response. The fabric must drop a partial response when it sees
``cfg_tx_first``.

4 Top registers (``TARGET`` 8)
==============================

The top registers are listed below. Each field is reset to the value shown.

.. table:: Top registers

   =======  ================  ======  =======  =======================================================
   Addr     Name              Access  Reset    Function
   =======  ================  ======  =======  =======================================================
   0x00     ``ID``            RO      0xFFE0   bits [3:0] hold ``TAPS``
                                      + TAPS
   0x01     ``STATS_ENABLE``  RW      0x00FF   bit L: lane L's statistics count
   0x02     ``TRAIN_SHIFT``   RW      1        [3:0] step code in training
   0x03     ``TRACK_SHIFT``   RW      0        [3:0] step code in tracking
   0x04     ``TRACK_THRESH``  RW      0        [9:0] automatic change from training to tracking, 0 off
   0x05     ``METAL_REV``     RO      0x0600   [15:8] base-layer revision, [7:0] metal revision
   0x06     ``ALIGN_LO``      RW      0        [4L+2:4L] output delay of lane L, lanes 0 to 3
   0x07     ``ALIGN_HI``      RW      0        [4(L-4)+2:4(L-4)] output delay of lane L, lanes 4 to 7
   0x08+L   ``ADAPT_L``       RW      0        write [1:0] command, read [1:0] state of lane L
   =======  ================  ======  =======  =======================================================

Other addresses read 0 and ignore writes. A written value takes effect
after the write's execution edge, so the statistics counters (edge 7) and
a training window's end use the old value at that edge.

4.1 Adaptation commands and states
----------------------------------

The adaptation supervisor keeps one state per lane, read back in
``ADAPT_L`` [1:0]. A write of a command code changes the state at the
edge the write executes.

.. table:: Adaptation states and commands

   ======  ===========  =============  ====================================================================
   Code    State        Command        Lane behaviour
   ======  ===========  =============  ====================================================================
   0       ``FREEZE``   none           coefficients held, ``adapt_enable`` = 0
   1       ``PRESET``   start          one cycle of ``adapt_load`` with ``adapt_enable`` 0, then ``TRAIN``
   2       ``TRAIN``    track          adapts with ``TRAIN_SHIFT``
   3       ``TRACK``    freeze         adapts with ``TRACK_SHIFT``
   ======  ===========  =============  ====================================================================

The command codes are 1 (start: ``PRESET`` then ``TRAIN``), 2 (go to
``TRACK``) and 3 (go to ``FREEZE``). Code 0 leaves the state unchanged. A
start while adapting reloads the presets and restarts training. Every lane
is in ``FREEZE`` after reset.

In ``TRAIN`` the supervisor sums ``err_abs`` over windows of 256 error words.
At the end of a window it moves the lane to ``TRACK`` when bits [17:8] of the
window's sum are below ``TRACK_THRESH``. The window restarts when the lane
enters ``TRAIN``, and the error word at that edge is not counted. A command written at the edge of such a change wins.

The reset step codes keep the loop stable with the update's delay of 8 to
10 cycles. At code 1 a coefficient moves by at most a quarter of its LSB per
update, while codes of 3 and more let the coefficients wander on a lane with
strong intersymbol interference (bench run ``test=convergence``).

A change of ``TRAIN_SHIFT`` or ``TRACK_SHIFT`` reaches the lane's
accumulators after the latency in the specification, section 3.2, also in
mid training.

4.2 Metal revision
------------------

``METAL_REV`` lets software tell apart two builds of the array that share
their base layers. Bits [15:8] hold the base-layer revision and bits [7:0]
the metal revision. The value shown in the table is that of release 1.7
(base-layer revision 0x06, metal revision 0x00). Release 1.6 read 0x0500,
release 1.5 0x0400, releases 1.4 and 1.3 0x0300, release 1.2 0x0200 and
release 1.1 0x0100. In release 1.7 ``cfg_rx_ready`` falls one edge
earlier at a reset (section 3.4); no other register and no port changed
its behaviour or cycle timing in releases 1.5 to 1.7.

Every bit is wired to one of a pair of tie cells, a tie-high and a tie-low,
that sit beside it in the base layers. The register holds no flops, so its
value does not depend on reset, and a write to 0x05 is ignored. A change of
the metal layers alone sets any bit by moving its connection to the other
cell of its pair. The metal revision is raised in this way with every
metal-only change. A release with new base layers raises the base-layer
revision and starts the metal revision again at 0x00.

5 Statistics (``TARGET`` 9)
===========================

The address selects lane ``ADDR[5:3]`` and field ``ADDR[2:0]``.

.. table:: Statistics fields

   =======  ===============  ======  =================================================================
   Field    Name             Access  Function
   =======  ===============  ======  =================================================================
   0        ``WORDS_LO``     RC      a read takes a snapshot of the lane's counters and returns [15:0]
                                     of the snapshot's word count; a write clears the live counters
   1        ``WORDS_HI``     RO      snapshot word count [31:16]
   2        ``ERRSUM_LO``    RO      snapshot error sum [15:0]
   3        ``ERRSUM_HI``    RO      snapshot error sum [31:16]
   4        ``OVER``         RO      snapshot threshold-crossing count [15:0]
   =======  ===============  ======  =================================================================

Fields 5 to 7 read 0 and ignore writes.

The live counters count error words of the lane while its ``STATS_ENABLE``
bit is 1. The word count adds 1 for each error word and the error sum adds
its ``err_abs``, both modulo 2^32. The crossing count adds the number of set
``err_over`` bits and stops at 65535. A snapshot holds the counts of the
error words taken before its edge. A clear at the same edge as an error word
wins, and that word is not counted.

6 Lane tile ports (``ffe_lane``)
================================

Every input of the tile is registered inside it, and every output is a flop
output.

.. table:: Lane tile ports

   ===================  =====  =====  =======================================================
   Port                 Dir    Bits   Function
   ===================  =====  =====  =======================================================
   ``clk``              in     1      core clock (``scan_clk`` in shift mode)
   ``rst_n``            in     1      synchronous reset, active low
   ``adc_data``         in     24     four samples, sample 0 oldest in [5:0]
   ``adc_valid``        in     1      ``adc_data`` holds a word
   ``dec_data``         out    4      decisions of phases 0 to 3
   ``dec_valid``        out    1      ``dec_data`` holds a word
   ``err_abs``          out    10     sum of the four error magnitudes
   ``err_over``         out    4      bit P: phase P's error magnitude exceeds ``ERR_THRESH``
   ``err_valid``        out    1      the error outputs hold a word
   ``csr_valid``        in     1      register access
   ``csr_write``        in     1      1 write, 0 read
   ``csr_addr``         in     6      register address
   ``csr_wdata``        in     16     write data
   ``csr_rdata``        out    16     read data
   ``csr_rvalid``       out    1      ``csr_rdata`` holds the data of a read
   ``adapt_enable``     in     1      update the accumulators
   ``adapt_load``       in     1      load the accumulators from the presets
   ``adapt_shift``      in     4      step code, codes above 10 act as 10
   ``scan_en``          in     1      scan shift enable
   ``scan_in``          in     2      chain inputs
   ``scan_out``         out    2      chain outputs
   ===================  =====  =====  =======================================================

7 Lane tile registers (``TARGET`` L)
====================================

A tile access is registered at the tile's input edge and executes at the
next edge. A read's data leaves on ``csr_rdata`` with ``csr_rvalid`` = 1 for
one cycle after that edge.

.. table:: Lane tile registers

   ==============  ==============  ======  =======  ==============================================
   Addr            Name            Access  Reset    Function
   ==============  ==============  ======  =======  ==============================================
   0x00+k          ``PRESET_k``    RW      note 1   [7:0] preset coefficient of tap k, k < TAPS
   0x10            ``LEVEL``       RW      0x0600   [15:0] slicer level L, unsigned
   0x11            ``ERR_THRESH``  RW      64       [6:0] threshold for ``err_over``
   0x20+k          ``ACC_k``       RO      note 1   accumulator of tap k, bits [19:4]
   0x30            ``STATUS``      RO      --       [3:0] ``TAPS``, [8] window filled (note 2),
                                                    [9] registered ``adapt_enable``
   ==============  ==============  ======  =======  ==============================================

Note 1: the presets and the accumulators reset to the default coefficients,
which are 64 at tap ``CURSOR`` and 0 at the other taps (accumulator value
64 x 2^12 at tap ``CURSOR``).

Note 2: 1 in a read that executes after the edge at which the
``FILL_WORDS``-th valid word enters the history (that word's edge 1).

Other addresses read 0 and ignore writes. Every read returns the register
as it stands before its execution edge, as section 7.1 says of ``ACC_k``.

7.1 Accesses that meet
----------------------

* A write to ``PRESET_k`` never changes the accumulator by itself. A load at
  the same edge as the write takes the preset's old value.
* A read of ``ACC_k`` returns the accumulator as it stands before its
  execution edge, which includes every update made at earlier edges.
* A write to ``LEVEL`` acts on the errors registered (edge 4) after its
  execution edge, and a write to ``ERR_THRESH`` on the ``err_over`` bits
  registered (edge 5) after its execution edge.
* ``adapt_load`` wins over an update at the same edge, and reset wins over
  both.
