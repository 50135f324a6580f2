First routed top
================

The top was taken from synthesis to a routed, extracted database and a merged GDS by
``make final-top`` on the committed flow, with two changes to the clock tree step that the
trial routes called for:

- Each clock enters through a BUFx16f beside its pin, and the clock pins stand over the middle
  channel. In route-4-top the port's own driver carried the trunk to the tree's root at the
  middle of the sinks: 51.6 fF, a 432 ps edge and 280 ps before the first buffer's output on
  global routes. With the pin over a tile, the wire to a buffer in the channel had to run down
  to the spine and back up (40 fF in the first try of this change).
- The scan chains keep each clock gate's flops together. After the tree of route-4-top, 7,729
  of the 8,663 ends that hold repair padded were scan inputs: links between flops of different
  gates, whose clock paths part above the gates and take the 5% derates on both sides.

Figures at each stage, slow corner for setup and insertion, fast corner for hold:

=================================  ==============  ==============  ==============
Figure                             Clock tree      Global route    Final (SPEF)
=================================  ==============  ==============  ==============
Worst setup slack, slow (ps)       +37.1           -133.0          -31.4
Setup TNS, slow (ps)               0               -21,304.7       -324.4
Worst hold slack, fast (ps)        +15.0           +5.4            +14.3
Hold buffers added                 1,938           2,044
Flop clock insertion, slow (ps)    570.3 (mean)    344.2-713.1     328.4-616.9
Flop skew, slow (ps)                               368.9           288.5
Router violations                                                  0
=================================  ==============  ==============  ==============

The tree step padded 909 hold ends against 20,343 in route-4-top. Global routing ended without
overflow. The worst ends on global routes are the register file's AXI paths on ``ctl_clk``
(``axil_awaddr`` to the register clock gates' enables, ``axil_araddr`` to ``axil_rdata``,
-133 ps); on extracted wires they miss by 24 ps, and the merge's output register by 31 ps.
The top's global-route floor was set to -150 ps for this known miss (signoff/pending,
rtr_top:slack). Repair at global route added 23,973 buffers in 20,409 nets, most of them nets
into or over the tiles (tools/README.rst).

Detailed routing ended with no violation in 5 min 21 s on eight threads. Placement took 50 s,
the tree 71 s and global routing with its repair 109 s.

The rules report of the routed top::

  PASS reserved_tracks       0  2226 reserved M7 tracks; 0 signal and clock shapes on them
  FAIL block_tracks        408  M6 shapes over the 8 blocks off their reserved tracks (91 nets)
  FAIL clock_layers        694  of 1174 clock nets above the leaf buffers run 6696.10 um on M1 to M5 away from pins
  PASS padding               0  of 36636 padded cells lack a free site beside them

The M6 shapes are jogs of up to 1.1 um from the channels into a tile's side, on the rows of the
tile's M6 supply pins: the abstract left those rows open beyond the pins' ends. The clock wire
on M1 to M5 is on nets under the clock gates' own trees, which the router led off M6 and M7.

Two further tries on this placement were not kept:

- Copies of every clock gate with more than 16 registers (116 gates, 1,728 copies), each at the
  middle of its group: flop insertion fell to 314-627 ps and skew to 313 ps on global routes,
  but the enables' fanout cost the ``ctl_clk`` paths 150 ps more (-282 ps).
- The clock trunks held to M6 and M7 for the router: detailed routing still had 4,865
  violations after 12 minutes, against none after 5 minutes without, and was stopped.
