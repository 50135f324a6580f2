Top routed and closed on extracted wires by an ECO
==================================================

``make final-top`` from synthesis on the committed flow, with the taller tile (133.488 x
111.008 um), the tile's abstract blocking M6 beyond its supply pins' ends, the keep-out's lower
edge on a row boundary, and a scripted ECO after detailed routing (``flow/common/eco.tcl``,
hooked after the router's detailed routing): the routed design is extracted, both corners
repaired to 10 ps of setup and 15 ps of hold slack, the cells legalized, the touched nets routed
again incrementally, and the result extracted once more. The stages ran on eight threads.

=================================  ==============  ==============  ==============  ==============
Figure                             Clock tree      Global route    Before ECO      Final (SPEF)
=================================  ==============  ==============  ==============  ==============
Worst setup slack, slow (ps)       +50.7           -180.3          -65.1           +5.4
Setup TNS, slow (ps)               0               -33,789.1                       0
Worst hold slack, fast (ps)        +15.0           +14.7           -6.2            +17.9
Worst hold slack, slow (ps)        +35.1           +39.8           +3.0            +42.9
Hold buffers added                 1,938           2,329                           709 (ECO)
Flop clock insertion, slow (ps)    565.8 (mean)    330.8-691.1                     313.9-621.7
Flop skew, slow / fast (ps)                        360.3 / 226.4                   307.8 / 184.3
Router violations                                                  0               0
=================================  ==============  ==============  ==============  ==============

Insertion and skew count each flop at the middle of its early and late arrival. ``ctl_clk`` was
delayed by six buffers at its entry, to a mean flop arrival of 574.7 ps against 565.8 ps on
``core_clk`` after the tree. On global routes the worst ends were again the register file's AXI
paths on ``ctl_clk``; on extracted wires before the ECO the worst setup end missed by 65 ps and
36 ends missed hold. The ECO's one round resized 95 cells, added 709 hold buffers, and routed
the touched nets again in 61 s with no violation left; a second round was not needed.

The rules report of the routed top (``make check-rules-top``)::

  PASS reserved_tracks       0  2226 reserved M7 tracks; 0 signal and clock shapes on them (0 nets, ), 0 supply shapes
  PASS block_tracks          0  M6 shapes over the 8 blocks off their reserved tracks (0 nets, )
  FAIL clock_layers        650  of 1168 clock nets above the leaf buffers run 7361.24 um on M1 to M5 away from pins
  PASS padding               0  of 36628 padded cells lack a free site beside them

The tile abstract's change took the count of M6 shapes off the tiles' reserved tracks from 408
to 0. The clock wire on M1 to M5 stays, on the nets between the clock gates and the buffers of
their own trees (route-5-top gives the tries). The scan trace follows all 37 chains through the
tiles' own chains::

  Scan chains hold all 22743 scan flops in 37 chains, each passing its input unchanged.

Two further tries on this layout were not kept:

- A delay buffer on each tile's clock pin in the ECO's first round, sized from the middle of
  the tile timing view's early and late clock tree paths at a 40 ps edge, to bring the tiles'
  flops (549 to 560 ps on that estimate) up to the top's mean of 573.9 ps, with slew repair
  beside the timing repair. After the round the setup slack was -49.4 ps, 118 slew limits were
  still broken, and the second round's detailed routing swung between 1 and 25 violations (a
  same-net spacing on ``axil_wdata[2]`` over ``u_tile6``) for 25 minutes; the run was stopped.
- A slew margin of 30% for the repairs, started and stopped at once: the slew misses lie on
  port nets whose wire from the pin to the first buffer no repair can shorten.

The first whole sign-off run on this layout (signoff-3-top) could not read the routed netlist,
whose clock entry buffers shared their names with their output nets; the nets were renamed and
the layout built again unchanged otherwise (signoff-4-top).

Stage times on eight threads: placement 42 s, tree 72 s, global routing with its repair 82 s,
detailed routing with the ECO 9 min 2 s (while the tile's sign-off ran beside it), GDS merge
35 s, final report 14 s.
