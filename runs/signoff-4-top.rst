Whole sign-off of the routed top
================================

The sign-off command ran in full, with ``--record``, on the routed top of run route-6-top and
the tile of signoff-3-tile, which it reads as a hardened block (its abstract, timing views,
GDS and report). It took 70 minutes, the design rule check of the merged GDS ending last::

  PASS  slack        36 of 36 items passed, 695 s
  PASS  gatesim      24 of 24 items passed, 972 s
  PASS  lvs          7 of 7 items passed, 1816 s
  PASS  clocks       16 of 16 items passed, 1934 s
  FAIL  ir           0 of 2 items passed, 2082 s
          fail drop/VDD: 10.043 % (at most 1.5), 70.3 mV at u_tile0 (66.744, 56.08)
          fail drop/VSS: 8.2047 % (at most 1.5), 57.4 mV at u_tile6 (357.72, 229.904)
  PASS  routing      6 of 6 items passed, 2277 s
  PASS  mutants      2 of 2 items passed, 2529 s
  PASS  drc          3 of 3 items passed, 4174 s
  SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: ir; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures went into ``runs/signoff.csv``. The static drop was not on the pending
list when the run started, so the verdict is FAIL; it is listed now.

=================================  ======================================
Figure (build/signoff/rtr_top)     Value
=================================  ======================================
Setup slack, func, SS / TT / FF    +0.6 / +196.6 / +265.6 ps
Setup slack, shift, SS / TT / FF   +3,828.6 / +4,112.9 / +4,263.4 ps
Hold slack, func, FF / TT / SS     +17.7 / +30.9 / +44.0 ps
Hold slack, shift, FF              +17.7 ps
Clock skew / latency               78.9 ps / 589.9 ps
Static drop, VDD / VSS             10.0% (70.3 mV) / 8.2% (57.4 mV)
Power, typical                     412.6 mW, 395.3 mW of it in the tiles
Slew over the limit, SS / TT / FF  115 / 18 / 4 pins
Mutants caught, all / control      90% / 85%
Cells (logic / placed / all)       49,853 / 87,241 / 274,869
DRC and router violations          0 / 0
Signal wire                        1,330.7 mm
=================================  ======================================

Earlier starts were stopped or superseded. The first whole run (signoff-3-top), on
route-6-top's first layout, could not read the routed netlist: the clock entry buffers and their output nets had the
same names, which failed the gate-level simulation, equivalence, RTL, structure, crossings,
power and drop checks and left eight nets without parasitics. The nets were renamed. The
second start was stopped after the structure check listed the eight inputs that the interface
ignores, and the third after the crossings check took the 11,461 paths between the two clocks
as crossings; the configuration now lists the inputs and relates the clocks.

The slew misses lie on the nets of the north and south ports, whose pins stand over the tiles.
The drop misses are worst at the tiles, which the check's voltage report holds as one node each
drawing the tile's whole current; the top's own cells see up to 4.1% on VDD. The tile's own drop
with the top's via stacks as feed points is 0.44% (signoff-3-tile). Neither was mended in this
run: the first needs a new pin plan on the north and south edges, the second a grid above the
tiles with wider straps or more feed points, and both need a new layout and sign-off run.
