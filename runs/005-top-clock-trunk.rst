..
   ----------------------------------------------------------------------
   005-top-clock-trunk.rst: trunk balance against the tile's insertion
   ----------------------------------------------------------------------

=================================================
Run 005: Clock Trunk Balance and Sample Port Hold
=================================================

The trunk runs from ``clock_mux`` through a root buffer in the corridor,
a west and an east buffer, and one tap on each pair of tile clock pins.
The tile pins hang on their tap, and each group of the top's registers
(flops and clock gates of each column and of the east end) hangs on a head
buffer whose leaf tree the tree builder grows. Delay cells at the tap bring
every branch to the latest one, the tile branches counted with the tile's
own insertion (188.7 ps at SS from the tile's views).

Balanced exactly at SS, the tiles saw the clock later than the top's
registers at FF, because the top's trunk wires shrink less from SS to FF
than the tile's tree (188.7 to 99.2 ps). The sample ports, which have no
logic before the tile's input register, missed hold at FF:

::

   Startpoint: adc_valid_3 (input port clocked by core_clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
     207.9  clock network delay (propagated)   [launch, mean arrival]
     140.3  clock network delay (propagated)   [u_lane3/clk]
      66.4  library hold time
      -6.2  slack (VIOLATED)

The tile branches are now balanced 40 ps ahead of the registers at SS
(``tile_lead``). The setup of the sample ports has over 300 ps to spare.

Sign-off with the tile's Liberty then failed hold in shift mode at all
three corners (worst -9.7 ps at FF, adc_valid_0 to u_lane0). Repair on the
global routes had put three buffers on the west trunk wire and two on the
east one, so the west tiles saw the clock late, and in shift mode the
scan clock's own buffers before ``clock_mux`` add derate that no common
path takes back. The trunk, delay and head nets are now dont_touch once
the balance is done.

.. table:: Sign-off hold, worst of each mode (ns)

   =======================  =========  =========  =========
   Layout                   func FF    shift TT   shift FF
   =======================  =========  =========  =========
   balanced at SS, lead 30  +0.009     -0.006     -0.010
   trunk kept, lead 40      +0.006     +0.015     +0.006
   =======================  =========  =========  =========

On the final layout the tile registers lead the mean of the top's registers
by 36 to 44 ps at SS, 24 to 30 ps at TT and 16 to 22 ps at FF, and the
port registers lie within 8 ps of that mean (sign-off: 4 ps). The worst
register clock slew at TT is 35 ps.
