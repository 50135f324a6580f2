First global route of the top
==============================

With every pin on an accessible M7 track, the top reached global routing. The clock tree gave
``core_clk`` 253.7 to 537.5 ps (tile pins and clock gates first) and ``ctl_clk`` 299.6 to
313.1 ps before six delay stages brought its flops to 496.8 ps against 508.0 ps. Repair after the
tree left setup met and hold short by 11 ps with 14,589 hold buffers::

  slow corner after repair: worst setup slack 2.1 ps, TNS 0.0 ps, worst hold slack -9.1 ps
  fast corner after repair: worst setup slack 188.4 ps, TNS 0.0 ps, worst hold slack -11.4 ps

Global routing ended with overflow after 4 min 43 s::

  [WARNING GRT-1285] 1821 nets must cross the edge of the area from (0.0, 0.0) to (145.9, 285.5) um, but at these settings the router counts 1758 tracks across it
  [INFO GRT-9011] Tightest area (147.1, 106.0) (149.3, 108.3) um: 200% of what detailed routing can fill; 1.1% of the die is above 100%.
  [ERROR GRT-0116] Global routing finished with congestion.

==========  ==========  ==========  ========  ==================
Layer       Resource    Demand      Usage     Overflowing gcells
==========  ==========  ==========  ========  ==================
M2          1,009,474   479,895     47.5%     1,708
M4          1,124,723   631,567     56.2%     1,853
M6          697,618     389,589     55.9%     4,970
M7          2,350,789   230,140     9.8%      798
==========  ==========  ==========  ========  ==================

The congestion report places the worst gcells in the strip between the tops of the first two
lower tiles and the bottom of the keep-out (y 111.15 to 111.72 um), with 37 wires on 26 tracks.
The channel between those tiles runs into the keep-out, which blocks M1 to M5, so the cells that
placement put in it could leave only sideways through that strip. The footprint now blocks
placement and cuts the rows in the channel under the keep-out. The cut west of x = 145.9 um is
also short by 63 tracks with the platform's 25% kept in hand, so the top keeps 15% on every
layer.

Not run: detailed routing and everything after it.
