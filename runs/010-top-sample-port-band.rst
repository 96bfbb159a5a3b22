..
   ----------------------------------------------------------------------
   010-top-sample-port-band.rst: port buffers for the sample inputs
   ----------------------------------------------------------------------

=================================
Run 010: Sample Port Buffer Bands
=================================

Sign-off's electrical group failed one item on the routed top. Each sample
port was drawn on its tile pin at the die edge, with the south row at
y = 0 and the north row at the top edge, so no row of the top lay near
enough for a port buffer.

::

   port_buffers  fail  200 ports meet logic with no buffer or pad between:
                       adc_data_0[0], adc_data_0[10], adc_data_0[11], ... and 195 more

A band of rows 5.4 um tall now runs along the south and the north die
edge, between the edge and the tile row. That is half an M8 period, the
repeat of the M8 pattern, so the south origins move to y = 5.4 um, the
north row's edges lie at 124.2 and 189.0 um, and every tile still meets
M8 with the same vias as u_lane0 (floorplan check). The die grows to 305.28 x 194.4 um. The
keep-out, the bump rows (44.2, 94.2, 144.2 um) and the PLL pads' cut in
M8 and M9 move up with the south row. Each band has 18 rows, one row
clear of the die edge and one clear of the tile, with taps and rails.

The pin stage places a BUFx4 (RVT) for every sample port in the band,
centred under the tile pin that it drives, in the row nearest the tile
that has room. The pins of a bus lie two M5 tracks apart, closer than a
buffer is wide, so neighbours step out to rows nearer the edge (four rows
in the south band, five in the north). The port is drawn on the die edge
on the tile pin's M5 track. The band's M5 straps are cut over the 24
columns of sample pins, because both sample nets run on that track.

Two placement hazards showed on the way. Without a blockage, global
placement left 283 repair cells in the bands, at a worst slack of
-800 ps against -165 ps once they were kept out. A hard blockage failed the legality check on the
fixed taps and buffers inside it (DPL-9532). With a soft blockage alone,
legalisation still pulled 7 repair cells from over the tiles into the
nearest band rows. The bands are now a soft blockage and also a region
whose only members are the port buffers, which detailed placement keeps
to the end.

.. table:: Top before and after the bands (sign-off figures)

   ===================================  ================  ================
   Item                                 Before            After
   ===================================  ================  ================
   die                                  305.28 x 183.6    305.28 x 194.4
   electrical                           12 of 13          13 of 13
   slack                                42 of 42          42 of 42
   setup, func SS                       +90.7 ps          +88.1 ps
   hold, func FF                        +9.1 ps           +9.6 ps
   clocks                               10 of 10          10 of 10
   port skew                            10.3 ps           10.4 ps
   clock slew                           32.4 ps           34.4 ps
   placement, routing                   pass              pass
   drc (windows sampled)                pass (118)        pass (124)
   router violations                    0                 0
   placed cells                         16,106            16,347
   wire length                          130,062 um        136,014 um
   static drop VDD / VSS, 87 mW         1.64% / 1.60%     1.56% / 1.57%
   ===================================  ================  ================

The drop uses the provisional power on random inputs (87.3 mW), as in
run 006. It falls a little, which follows from the bumps moving 5.4 um
north with the keep-out.

The grid generator warns on two rails, one in each band beside u_lane3
and u_lane7, that have no via up over 21.6 um (x 248.8 to 270.4 um),
because the M5 cuts over that tile's sample pins remove three VSS or VDD
straps there. These rails feed only the port buffers under them, and both
ends are joined to the grid. The grid, macros and lvs groups of sign-off
were not run on this layout, and the DRC deck sampled 124 of its 620
windows.
