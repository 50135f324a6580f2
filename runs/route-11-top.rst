Top power mesh, port buffers and clock balance
==============================================

Three builds of the top with ``make final-top`` on eight threads, each from the stage that its
change reached, on the tile of route-4-tile. They answer the top's sign-off failure on the
static drop, the slew at the north and south ports, and the own checks' misses on the block
clock and the flat timing (route-6-top, signoff-4-top).

- route-9-top: M8 and M9 straps every 5.2 um a net instead of every 12.8 um and 50 um, the
  sign-off drop check fed from 16 um bump pads instead of one point a bump, and the buffer of
  each north or south port whose pin stands over a tile moved after global placement to the
  spine's edge under its pin and held from repair.
- route-10-top: the clock tree of BUFx12f and BUFx16f 160 um apart, and delay stages at each
  tile's clock pin after the tree that bring the middle of the tile view's shortest and longest
  clock paths to the top's mean flop arrival. Routed twice: the second time with the ECO
  running while an end lies below its margins rather than below zero.
- route-11-top: a buffer added under the pin of every port over a tile that had none of its
  own, and the tile's abstract with its supply pins in pieces of about 2 um.

=====================================  =============  =============  ============  =============
Figure                                 route-6-top    route-9-top    route-10-top  route-11-top
=====================================  =============  =============  ============  =============
Setup slack, slow, global route (ps)   -180.3         -19.3          -40.4         +23.1
Setup slack, slow, final (ps)          +5.4           +37.9          +32.6         +61.4
Hold slack, fast, before the ECO (ps)  -6.2           +8.3           +0.7          +11.2
Hold slack, fast, final (ps)           +17.9          +8.3           +17.8         +17.5
Slew limits broken, slow, final        115            5              2             0
Block clock insertion / skew, SS (ps)  621.7 / 108.2  611.5 / 124.0  568.6 / 94.0  588.2 / 88.1
Flat hold, func, SS / FF (ps)          -2.0 / +4.3    -13.5 / -11.2  +12.9 / +0.9  +40.9 / +13.2
Flat setup, func, SS (ps)              -38.6          +34.2          +32.2         +34.2
Static drop VDD / VSS (sign-off)       10.0% / 8.2%   3.27% / 3.24%                0.42% / 0.41%
=====================================  =============  =============  ============  =============

The block clock and flat figures of route-10-top were measured before its second routing,
which added only hold buffers. The slew count of route-6-top is the sign-off's (signoff-4-top),
the others the flow's final report. The drop of route-9-top comes from ``signoff run --only
ir`` on that layout (signoff-5-top).

Port wires. The placer had set the buffers of the ports over the tiles at the top of the middle
channel, the legal sites nearest their pins, and each port's wire ran from the pin down to the
spine and back up the channel, about 300 um with 58 fF on ``axil_araddr[9]`` (475 ps of slew).
Repair after global routing then strung nine buffers on the AXI address paths, and these were
the worst setup ends. Under the pin, a BUFx4f held from repair sees 111 um of M7. Global-route
setup went from -247 ps, on the first try of this change without the hold on the buffers
(repair put a new buffer by the pin), to -19.3 ps. Timing-driven placement had left eight
ports without a buffer of their own, which kept the detour (354 ps of slew on route-10-top),
and route-11-top gives them one.

Clock balance. On route-9-top the tiles' flops arrived at 487.5 to 519.1 ps and the top's at
531.3 to 611.5 ps at the slow corner. The tree builder reaches each tile's clock pin early by
the longest clock path of the tile's view (272 ps at a 40 ps edge), while the tile's flops
lie near the middle of the shortest and longest (235 ps). With the stronger tree, four tiles
got one BUFx4 stage at their pin on the placement estimate::

  ctl_clk delayed by 4 stages: mean flop clock arrival core_clk 525.8 ps, ctl_clk 514.0 ps
  u_tile1 delayed by 1 stages: its flops at 554.2 ps from 517.2 ps, the top's mean 525.8 ps
  u_tile0 delayed by 0 stages: its flops at 533.1 ps from 533.1 ps, the top's mean 525.8 ps

The flat timing's hold misses came from the same skew: port delays count from the mean arrival
of all registers, which the tiles' early flops pulled below the top's own.

Static drop. The first sign-off drop check on the new mesh (route-9-top) read 3.27% on VDD and
3.24% on VSS at the tiles, while the top's own cells saw under 0.2%. The check draws a block's
current at the middle of each of its pin shapes: each M6 supply wire of the tile was one shape,
so each wire's 1 mA entered at the tile's middle and ran up to 0.8 um along 12 ohm/um wire to
the nearest via stack (1.27 mA in those M6 pieces in the check's current report). The tile's
abstract now gives its supply pins in pieces of about 2 um, which draws the current along each
wire as the tile's cells do. ``signoff run --only ir,electrical`` on route-11-top (signoff-6-top)
then read::

  ir           2 of 3 items passed (the third: the pending row, now removed)
  drop         VDD 0.42% (2.96 mV), VSS 0.41% (2.90 mV); VDD at the 1560 points of
               power.sources, VSS at the 1512
  electrical   13 of 14 items passed (the fourteenth: the pending row, now removed)

The rules report of route-11-top::

  PASS reserved_tracks       0  2226 reserved M7 tracks; 0 signal and clock shapes on them
  FAIL clock_layers        356  of 535 clock nets above the leaf buffers run 6000.32 um on M1 to M5 away from pins
  PASS block_tracks          0  M6 shapes over the 8 blocks off their reserved tracks
  PASS padding               0

Stage times of route-11-top on eight threads: floorplan 10 s, placement 50 s, tree 77 s,
global routing with its repair 71 s, detailed routing with the ECO's round about 5 minutes,
GDS merge and final report under a minute.
