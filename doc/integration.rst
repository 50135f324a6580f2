Tilefish-RTR integration notes
==============================

``rtr_top`` is placed in the SoC as one hard macro of 569.952 x 286.048 um. It holds eight
copies of the hardened tile ``rtr_tile`` in two rows of four, with the top's own logic in the
spine between them. Its signals route on M1 to M7, and its supply comes in on an M8 and M9 mesh
whose M9 straps are its supply pins. ``make handoff`` writes the views below into
``build/handoff/rtr_top/``.

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``rtr_top.gds``                    layout, the tiles merged in
``rtr_top.lef``                    abstract, open on the reserved M7 tracks and, from release
                                   1.1, over the keep-out and the channel below it
``rtr_top.slow.lib``               timing view of the slow corner, and likewise ``.typical.lib``
                                   and ``.fast.lib``
``rtr_top.v``                      routed netlist
``rtr_top.spef``                   extracted parasitics, read at every corner, because the PDK's
                                   extraction rules have one RC corner
``rtr_top.func.slow.sdc``          constraints of the functional mode at the slow corner, and
                                   likewise for ``shift`` and for ``typical`` and ``fast``
``rtr_top.constraints_check``      worst slacks with these constraints against the project's own
``rtr_top.pins``                   pin order: name, direction, layer and centre (x, y in um) of
                                   every signal pin, west to east
``rtr_top.rules``                  the routing rules of the routed block, with their counts
``manifest.txt``                   commit, run, notes and checksums of the files above
=================================  ==============================================================

The hand-off constraints stand alone. Each port delay is a number against its clock, which
includes the clock arrival at the reference register of that corner, so each corner has a file
of its own. Output paths can time worse with them than with the project's constraints, by the
clock reconvergence credit that a number cannot carry. The tile's hand-off in
``build/handoff/rtr_tile/`` has the same files.

The figures below name the run that made them. The layouts of release 1.2 are route-4-tile
and the top of route-17-top after the metal-only ECO 1 and the functional ECO 2, built again
from a clean checkout by signoff-15, whose sign-off runs are signoff-15-tile and
signoff-15-top and whose own checks ran in the same make call. Releases 1.0 (signoff-10) and
1.1 (signoff-12) are the same but for the points below.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===================================================================
Item                           Release 1.2
=============================  ===================================================================
FUNC_ENABLE                    a new register of each PF at 0x168 + 0x80p, reset 0x7, and INFO's
                               revision 1 (interface specification, sections "Registers" and
                               "Function enables"; see Firmware below)
Cells                          289 cells added in free sites of the routed top, among them 12
                               scan flops and 4 clock gates on ``ctl_clk``; no cell removed,
                               resized or moved (ECO 2, run eco-2-top)
Scan chain 36                  2,040 flops, the twelve new ones at its end (see Scan)
Clock pins                     ``ctl_clk`` may lag ``core_clk`` by 56 ps, down from 63 ps, and
                               lead it by 34 ps (see Skew between the clock pins)
Views                          the timing views, abstract and netlist come from ECO 2's
                               database; pins, pin order, outline, port budgets and the M8 and
                               M9 mesh are unchanged
=============================  ===================================================================

The views and constraints of 1.2 replace those of 1.1. The new ``ctl_clk`` sinks and the
rerouted nets moved clock arrivals and slacks, among them those below. The input setup is
read from the hand-off views with ``make handoff-read`` (see "Reading the views"), and the lag
is the smaller of its measurements with the two extractions (see "Skew between the clock
pins").

==================================  =========================  =========================  ========
Figure                              Release 1.1                Release 1.2                Change
==================================  =========================  =========================  ========
Worst input setup at SS, hand-off   +100.1 ps (hand-off of     +84.8 ps (hand-off of      -15.3 ps
                                    signoff-12)                signoff-15)
Lag of ``ctl_clk`` behind           63 ps (signoff-12, and     56 ps (signoff-15, and     -7 ps
``core_clk`` at the pins            clocks-1-top with the      eco-2-top with the
                                    sign-off extraction)       sign-off extraction)
Worst functional setup at SS,       +74.7 ps (signoff-12-top)  +70.4 ps (signoff-15-top)  -4.3 ps
sign-off command
==================================  =========================  =========================  ========

Firmware
~~~~~~~~

The reset value of FUNC_ENABLE decodes as releases 1.0 and 1.1 do, so firmware that never
writes it sees no change. Firmware that copies the PFs' Memory Space Enable, VF Enable and VF
MSE into FUNC_ENABLE must keep one order after ``ctl_rst_n`` alone: it writes FUNC_ENABLE of
every PF before it restores any BAR_SIZE or VF_COUNT, because every BAR_SIZE is then 0 and
FUNC_ENABLE is 0x7, and a BAR restored first would decode for a PF whose MSE is clear
(interface specification, section "Resets").

Functional changes on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block holds no spare cells. ECO 2 placed its cells in sites that fill had held, and so
changed the base layers, which a metal-only change cannot. A later change of function on this
layout needs new cells in the base layers again, in free sites near the pins that it serves,
and the spine's rows near the tiles' edges are too crowded with the tiles' pin wiring to take
them (run eco-2-top). Fixes that only reroute, as ECO 1 did, stay metal-only.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===================================================================
Item                           Release 1.1
=============================  ===================================================================
Clock trunks                   47 clock nets above the leaf buffers are rerouted on M6 and M7, so
                               that no clock net above the leaf buffers runs on M1 to M5 away from
                               its pins. No cell, pin or supply wire has changed, and M8 and M9
                               are as in 1.0 (ECO 1, run eco-1-top).
Abstract                       open over the process-monitor keep-out and a channel from it to
                               the south edge on M1 and M3 (see Keep-out)
Shift constraints              ``scan_en`` is timed as an input, not held at 1 (see Scan enable)
Clock pins                     the skew that the SoC may put between the two clock pins is given
                               (see Skew between the clock pins)
=============================  ===================================================================

The views and constraints of 1.1 replace those of 1.0. The netlist's cells and connections, the
pins and the port budgets are unchanged, but the clock arrivals, and with them the timing views
and the port delays of the hand-off constraints, moved by a few picoseconds.

Outline and layers
------------------

Outline
~~~~~~~

Coordinates are the block's own, with the origin at the lower left corner of the die and the
block in R0. The views were written for R0, and no other orientation was checked. The block must
not be turned by 90 degrees, because its M7 wires and the M7 tracks left to the SoC run north to
south, the PDK's direction for M7.

==========  ==================================================================================
Item        Value
==========  ==================================================================================
Die         569.952 x 286.048 um (1.993 : 1)
Tiles       133.488 x 111.008 um, ``u_tile0`` to ``u_tile3`` west to east in R0 on the south
            edge, ``u_tile4`` to ``u_tile7`` in MX on the north edge, with 12 um channels
Spine       y 111.008 to 175.040 um
Keep-out    x 124.488 to 154.488 um, y 111.780 to 141.780 um, over the channel between
            ``u_tile0`` and ``u_tile1``
==========  ==================================================================================

Pins
~~~~

Every signal pin lies on the edge of its interface. The floorplan spreads each group evenly over
its stretch, and ``rtr_top.pins`` gives the place of each pin. The north and south pins stand
over the tiles and keep 2 um clear of a tile's side.

=====  =====  =========================================  =================================  ====
Edge   Layer  Stretch                                    Ports                              Pins
=====  =====  =========================================  =================================  ====
west   M4     y 113.008 to 173.040 um                    ``hdr_in_*``, ``crd_*``            163
east   M4     y 113.008 to 173.040 um                    ``hdr_out_*``, ``fc_*``            192
north  M7     x 282.976 to 286.976 um                    ``core_clk``, ``ctl_clk``          2
north  M7     x 259.976 to 309.976 um, except            ``axil_*``, ``core_rst_n``,        108
              x 281.976 to 287.976 um                    ``ctl_rst_n``
south  M7     x 269.976 to 299.976 um                    ``scan_*``                         75
=====  =====  =========================================  =================================  ====

Layers
~~~~~~

The abstract blocks every layer that the block uses over its whole outline, except the reserved
M7 tracks and, from release 1.1, the keep-out and two stretches of the channel below it (see
Keep-out). The SoC may route over the block there and nowhere else.

======  ================================================  ====================================
Layer   Use inside the block                              Open to the SoC over the block
======  ================================================  ====================================
M1-M5   cells, signals, rails and straps                  the keep-out, and on M1 and M3 the
                                                          channel below it
M6      tile signals and supply groups, spine straps,     no
        the top's routes over the tiles
M7      top signals and pins, supply groups on the        every fourth track
        three free tracks between reserved ones
M8      supply mesh                                       no
M9      supply mesh and supply pins                       the SoC's grid joins the pins
======  ================================================  ====================================

The reserved M7 tracks stand at x = 0.208 + 0.256 k um (k = 0 to 2,225) and run the full height
of the die. They are tracks of the PDK's M7 grid (offset 0.016 um, pitch 0.064 um) counted from
the block's origin, so the block's x position must be a multiple of 0.064 um on the SoC's own
M7 grid for them to fall on the SoC's tracks. No signal or clock shape of the block lies on them
(M7 track rule, signoff-15).

Keep-out
~~~~~~~~

The process monitor is the SoC's own cell. The SoC places it inside the block's keep-out, at x
124.488 to 154.488 um and y 111.780 to 141.780 um, as a fixed instance. The block has no cell,
row, pin or metal on M1 to M5 there, and from release 1.1 its abstract is open there on M1 to M5
and on the six implant layers. The monitor's shapes on M1 to M5 must keep the layer's spacing
from the keep-out's edges, because the block's obstruction begins at them. The PDK's technology
LEF defines no overlap layer, so the abstract cannot cut the keep-out out of the block's
outline. A placer or placement check that reads the abstract will therefore see the monitor
overlapping the block, and that overlap must be accepted for the keep-out alone.

The monitor is reached from the south edge along the channel between ``u_tile0`` and
``u_tile1``. The abstract opens the two stretches below from the bottom of the outline up to the
keep-out, where they join it.

.. figure:: keepout_channel.png
   :width: 180

   The block's M3 obstruction (green) around the keep-out and the M3 stretch of the channel, with
   the four test signals of ``make check-keepout-route`` (run keepout-1-top)

=====  ====================  ===================================================================
Layer  x (um)                Use
=====  ====================  ===================================================================
M3     138.690 to 144.216    the monitor's signals and its VDD and VSS, on vertical wires
M1     133.488 to 145.488    free, the full width between the two tiles
=====  ====================  ===================================================================

The other layers stay closed in the channel. Below y = 109.49 um the channel holds no block shape
on M1 to M4, and on M5 only two pairs of the spine's supply straps (x 136.320 to 136.632 um and
141.720 to 142.032 um). In the top 2.3 um of the channel the block's own wires pass round the
south side of the keep-out: 12 nets on M2, 7 on M3, 23 on M4 and 25 on M5. The M3 wires stand
west and east of the opened stretch. SoC wires in the M3 stretch cross over those M2 and M4
wires, which the block's timing did not include.

Nothing reaches the monitor from above. Over the keep-out, M6 carries the spine's VDD and VSS
straps and 233 signal nets of the dispatch bus, so M6 stays closed, and M7 is open on the
reserved tracks only.

The block offers the monitor no supply. Its VDD and VSS pins over the keep-out are M7 groups and
M9 straps, which the closed M6 separates from the monitor, and its M5 and M6 straps nearby are
not pins. The SoC therefore brings VDD and VSS from its own grid at the south edge along the M3
stretch. The widest M3 wire that the PDK allows is 0.378 um, and by the platform's resistance of
M3 such a wire over the 112 um from the edge to the keep-out has about 190 ohm, so a rail of four
of them has about 48 ohm. Both figures are estimates. The specification states no current for
the monitor, and its drop must be checked in the SoC with the monitor's own current.

The figures of this section come from the routed database and abstract of release 1.0, which
the abstract step and the keep-out checks read in run keepout-1-top.

The abstract of release 1.1 is written in two steps on the routed database of the ECO level.
``flow/common/abstract.tcl`` writes the abstract, and ``eco/abstract_keepout.tcl`` then lists
every block shape in the keep-out and the channel and rewrites the obstructions of M1 to M5 and
of the implant layers. The step stops, and leaves the abstract as it was, when a shape of the
block lies inside the keep-out or inside a stretch that ``KEEPOUT_CHANNEL`` in
``eco/keepout.mk`` names. ``eco/keepout_channel.tcl`` obstructs those stretches in the ECO's
database before the ECO routes, so that no new wire closes them.

``make check-keepout`` reads an abstract into OpenROAD with the technology LEF and places it at
the origin with a 30 x 30 um probe that obstructs M1 to M5 over the keep-out. It fails when a
block shape meets the probe or a channel stretch, when the obstructions leave any other part of
the outline open, or when an implant layer covers the keep-out. ``make check-keepout-route``
routes four signals from the SoC's edge to a 20 x 20 um stand-in for the monitor, with the block
placed 23.04 um above that edge, on the guides of the test case, with OpenROAD's detailed router.
``KEEPOUT_LEF`` names the abstract for both.

==================================  ==================================  =======================
Check                               Abstract of release 1.0             Keep-out step on the
                                                                        same database
==================================  ==================================  =======================
``make check-keepout``              fails: M1 to M5 and every implant   passes
                                    layer cover the probe
``make check-keepout-route``        fails: stopped at ten minutes, 46   passes: four nets, no
                                    router violations after one pass    violation
==================================  ==================================  =======================

The global router found no way along the channel in the same test case. It overflowed with both
abstracts and took the monitor's nets across the block, although the keep-out's opening added to
its M3 capacity. The cause was not found, so the SoC may have to guide these nets along the
channel itself.

Power
-----

Grid
~~~~

The block has one supply pair, VDD and VSS. M8 (east to west) and M9 (north to south) carry
straps 1.6 um wide and 1.0 um apart, VDD and VSS in turn, so that each net has a strap every
5.2 um on each layer. Arrays of 5 x 5 V8 cuts join the two layers. The M9 straps are the supply
pins, VDD centred at x = 4.68 + 5.2 k um and VSS at x = 7.28 + 5.2 k um. Minimum-width M7 groups
join the mesh to the spine's M6 straps and to the tiles' M6 pins, so that each net reaches each
tile's M6 wires at least every 4.1 um. The design specification derives the grid in its section
"Layers and power grid".

Bumps
~~~~~

The top's drop check is fed from the bump array below, whose feed points
``scripts/power_sources.py`` writes (``make power-sources``). The drop figures hold for this
array only. Where the SoC feeds the M9 straps otherwise, the feed points must be written for the
SoC's bumps and the top's drop check run again.

===========  =========================================================================
Item         Value
===========  =========================================================================
Array        23 columns by 6 rows, centred on the die, 138 bumps
Columns      x = 9.976 + 25 i um (i = 0 to 22)
Rows         y = 18.024 + 50 j um (j = 0 to 5)
Nets         VDD where i + j is even and VSS where it is odd, 69 of each, so that each
             net's bumps stand 50 um apart in a row
Pads         16 um square, each feeding every M9 strap of its net that lies wholly under
             it, at points 2 um apart
Feed points  1,560 on VDD and 1,512 on VSS
===========  =========================================================================

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2.5% per rail from the bumps to any cell. Because the
drops of the two levels add, the budget is divided between them: 1.5% to the top, from the bumps
to the tiles' M6 pins and to the top's own cells, and 1.0% to the tile, from its M6 pins to its
cells. Each level's sign-off holds its own share. The percentages are of 0.7 V at the power below.

=====  =====  ==========================================  ==============  ==============
Level  Share  Fed at                                      Measured        Run
=====  =====  ==========================================  ==============  ==============
top    1.5%   the bump pads on M9                         0.39% (2.8 mV)  signoff-15-top
tile   1.0%   the top's 3,264 VDD and 3,264 VSS via       0.44% (3.1 mV)  signoff-15-tile
              stacks on the M6 pins of ``u_tile0``
block  2.5%                                               0.83% or less   the sum
=====  =====  ==========================================  ==============  ==============

Consumption
~~~~~~~~~~~

The power is taken at the typical corner. The top's own cells run at the activity of the
testbench's sustained workload (testbench run ``workload``, one header a cycle in and out). Each
tile counts at its own sign-off figure. Each macro counts at the power that the specification
states for it, added to the power of its Liberty view.

===========================  ==========  ==================================================
Part                         Power (mW)  Basis
===========================  ==========  ==================================================
block                        410.5       signoff-15-top
eight tiles                  395.3       49.4 each (signoff-15-tile)
top's own cells              15.2        block less tiles
48 macros, within the tiles  345.6       43.2 a tile (signoff-15-tile), of which 24.0 are the
                                         stated 6.0 each 256x128, 3.5 each 256x64 and 2.5
                                         each 128x64, and 19.2 their Liberty views
===========================  ==========  ==================================================

At 0.7 V the block draws about 586 mA.

Clocks
------

Pins and tree
~~~~~~~~~~~~~

``core_clk`` has a period of 1,176 ps (850 MHz). ``ctl_clk`` must be ``core_clk`` divided by two
outside the block (2,352 ps, 50% duty), each of its rising edges aligned at the pins with a
rising edge of ``core_clk`` within the skew given in "Skew between the clock pins" below. The
block has no synchronizer, and every path between the two domains is timed as an ordinary path
of one ``core_clk`` period.

Each clock pin drives one BUFx16f right under it, at the top of the channel between ``u_tile5``
and ``u_tile6``, and the tree behind it is built from BUFx12f and BUFx16f buffers. After the
tree, ``ctl_clk`` is delayed at its entry so that its registers arrive with the mean of the
top's ``core_clk`` registers. Each tile's clock pin is delayed by one buffer chosen from eight
sizes, so that the tile's flops, taken at the middle of the shortest and longest clock paths of
its timing view, arrive 25 ps after that mean. The tiles' memories are clocked later than their
flops, and that aim gave the smallest skew over both of the aims that were tried (record of
route-13-top).

Insertion delay
~~~~~~~~~~~~~~~

The figures come from the project's own clock check, flat over the top and all eight tiles with
each level's extracted parasitics. The arrival of a sink is the middle of its early and late
arrival, counted from the clock pin. The sinks are every flop and every memory clock pin. SS is
0.63 V and 100 C, and FF is the PDK's fast corner.

======  ========  ================================  ============  ============
Corner  Clock     Sinks                             Arrival (ps)  Run
======  ========  ================================  ============  ============
SS      core_clk  flops of the top and the tiles    508.4-589.0   signoff-15
SS      core_clk  memory clock pins                 521.8-582.6   signoff-15
SS      ctl_clk   flops                             545.9-577.2   signoff-15
FF      core_clk  flops of the top and the tiles    284.9-339.7   signoff-15
FF      core_clk  memory clock pins                 292.3-324.7   signoff-15
FF      ctl_clk   flops                             308.8-335.0   signoff-15
======  ========  ================================  ============  ============

======  ===================================  ==============  =========  ============
Corner  Sinks                                Insertion (ps)  Skew (ps)  Run
======  ===================================  ==============  =========  ============
SS      both clocks, every sink              589.0           80.6       signoff-15
FF      both clocks, every sink              339.7           54.8       signoff-15
======  ===================================  ==============  =========  ============

The port budgets below count from the clock arrival at a reference register, the top's own
register whose arrival lies nearest the mean of the top's registers at both corners, which the
functional constraints choose. The SoC's tree should bring the clock of its registers on these
interfaces to that arrival. The hand-off constraints hold it as a number in each port delay.
The mean arrivals of the top's own registers, as the sign-off command reads them, are below.

======  ==============  ==============  ==============
Clock   SS (ps)         TT (ps)         FF (ps)
======  ==============  ==============  ==============
core    551.4           398.4           312.1
ctl     556.9           407.7           321.3
======  ==============  ==============  ==============

These come from signoff-15-top.

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between the two domains are timed with both clocks at their pins at the same time, so
any skew between the pins comes straight off their slack. A ``ctl_clk`` that lags ``core_clk``
takes its lag from the setup slack of the paths that it launches and from the hold slack of the
paths that it captures, and one that leads does the reverse. The worst slack of each kind was
measured on the routed top of release 1.2 with the functional constraints, each tile by its
Liberty view, once with the extraction that the hand-off carries and once with the sign-off
command's own (the extraction of eco-2-record). The uncertainties of 35 ps for setup and 8 ps
for hold are inside these slacks.

=====================  =====  ======  ===================  ===================
Launch to capture      Check  Corner  Hand-off extraction  Sign-off extraction
=====================  =====  ======  ===================  ===================
``ctl_clk`` to core    setup  SS      +56.8 ps             +70.0 ps
``ctl_clk`` to core    setup  FF      +540.1 ps            +546.9 ps
``ctl_clk`` to core    hold   SS      +93.9 ps             +87.3 ps
``ctl_clk`` to core    hold   FF      +39.2 ps             +34.2 ps
``core_clk`` to ctl    setup  SS      +599.5 ps            +602.6 ps
``core_clk`` to ctl    setup  FF      +861.7 ps            +862.6 ps
``core_clk`` to ctl    hold   SS      +136.7 ps            +136.2 ps
``core_clk`` to ctl    hold   FF      +58.5 ps             +56.4 ps
=====================  =====  ======  ===================  ===================

At its pin ``ctl_clk`` may therefore lag ``core_clk`` by at most 56 ps and lead it by at most
34 ps, at every corner. Release 1.1 allowed 63 and 33 ps. With the sign-off command's
extraction the lag is bound by the hold of the counters of ``u_counters`` into
``u_regs.axil_rdata`` at FF, and with the hand-off's extraction by the setup of the BAR base
registers of ``u_regs`` into ``u_classify.vf_in_range_a`` at SS, through the VF MSE gate that
release 1.2 added. The lead is bound by the hold of ``u_regs.g_bar[23].u_size`` into
``u_classify.vf_index_a[121]`` at FF. The new paths from FUNC_ENABLE into ``core_clk`` hold
+58.0 ps at FF, above that (run eco-2-top). With ``ctl_clk`` moved by either limit, the worst
path between the domains was timed again at zero slack.
``scripts/clock_pin_skew.tcl`` makes these measurements. The limits are slacks of this layout,
so they must be measured again on any layout that changes.

Port timing
-----------

Every port is registered inside the block. In the table the external share is the input or
output delay of the functional constraints, which the SoC's side of each path may use, and the
block's share is what remains of the period after the setup uncertainty of 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 10 8 12 12

   * - Ports
     - Clock
     - Dir
     - External (ps)
     - Block (ps)
   * - ``hdr_in_valid``, ``hdr_in_data``, ``hdr_in_side``
     - core_clk
     - in
     - 530
     - 611
   * - ``crd_p_return``, ``crd_np_return``
     - core_clk
     - out
     - 470
     - 671
   * - ``hdr_out_valid_p``, ``hdr_out_valid_np``, ``hdr_out_data``, ``hdr_out_side``,
       ``hdr_out_func``
     - core_clk
     - out
     - 590
     - 551
   * - ``hdr_out_ready_p``, ``hdr_out_ready_np``
     - core_clk
     - in
     - 590
     - 551
   * - ``fc_valid``, ``fc_event``
     - core_clk
     - in
     - 470
     - 671
   * - ``axil_*``
     - ctl_clk
     - both
     - 1,180
     - 1,137
   * - ``core_rst_n``
     - core_clk
     - in
     - 588
     - 553
   * - ``ctl_rst_n``
     - ctl_clk
     - in
     - 1,176
     - 1,141
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - core_clk
     - both
     - 200
     - 941
   * - ``scan_in[36]``, ``scan_out[36]``
     - ctl_clk
     - both
     - 200
     - 2,117

The specification sets the interface budgets. The resets get half of their clock's period, and
the scan ports, which carry no data in the functional mode, 200 ps. ``scan_en`` is held at 0 in
that mode. In the shift mode both clocks run at 10 ns and every port gets 5,000 ps.

Every minimum delay is 0 ps. The block takes an input that changes right at the clock edge of
the reference register, and its outputs may change right at that edge, so the hold of the SoC's
own registers must be met on the SoC's side of each path.

The block assumes that a BUFx2_ASAP7_75t_R drives every data input and a BUFx4_ASAP7_75t_R each
clock pin, and that every port, input or output, sees 4 fF outside (the next port buffer and
about 20 um of wire). The constraints add 8 ps of hold uncertainty and derate cells and nets by
5% early and late. Each north and south port whose pin stands over a tile has a BUFx4f at the
spine's edge right under its pin, about 111 um of M7 away. The Liberty views give the
capacitance of each pin and each arc.

At sign-off the block met every budget in both modes at the SS, TT and FF corners. The worst
functional slacks are +70.4 ps of setup at SS and +17.9 ps of hold at FF, and the worst
shift-mode setup slack is +2,766.4 ps at SS, that of ``scan_en`` (signoff-15-top). These are the
worst paths of the whole block, not of the ports alone.

Reading the views
~~~~~~~~~~~~~~~~~

``make handoff-read`` reads the top's hand-off into the static timer as an integrator would:
the PDK's cell LEF and Liberty of one corner, ``rtr_top.lef``, the block's Liberty view of that
corner, a netlist that holds one instance of the block with every port brought out, and the
hand-off constraints of the functional mode at that corner. The timer found no unconstrained
port and no unclocked register. The worst slacks at the ports, read on the hand-off of
signoff-15, were:

======  ==============  ==============  ==============  ==============
Corner  Input setup     Output setup    Input hold      Output hold
======  ==============  ==============  ==============  ==============
SS      +84.8 ps        +80.2 ps        +48.7 ps        +45.7 ps
TT      +280.2 ps       +213.4 ps       +39.7 ps        +26.2 ps
FF      +337.0 ps       +291.6 ps       +23.2 ps        +16.1 ps
======  ==============  ==============  ==============  ==============

The worst output setup path is ``hdr_out_data[57]`` at SS and the worst hold path
``hdr_out_data[81]`` at FF. The output hold slack at FF equals that of the routed netlist timed
with the same constraints (``rtr_top.constraints_check``, +16.1 ps). With the project's own
constraints the sign-off command reads +60.5 ps of output hold at FF and +158.0 ps of output
setup at SS (``hdr_out_data[56]``, signoff-15-top). The setup path of
``hdr_out_data[57]`` at SS was timed step by step from the one figure to the other, on the
routed netlist of signoff-10 (run clocks-1-top):

==================================================================  ==========  ==========
Timing of ``hdr_out_data[57]`` at SS                                Slack (ps)  Step (ps)
==================================================================  ==========  ==========
sign-off command, project's constraints                             +158.4
the flow's static timer, same netlist, extraction and reference     +108.7      -49.7
the extraction that the hand-off carries                            +111.2      +2.5
the reference register of the hand-off constraints                  +117.0      +5.8
hand-off constraints, the port delay as a number                    +79.4       -37.6
Liberty view with the hand-off constraints (``make handoff-read``)  +79.2       -0.2
==================================================================  ==========  ==========

The Liberty view is not the cause. Its clock-to-output arc gives the routed netlist's arrival
within 0.2 ps. Three causes lie in the constraints:

- The sign-off command's timer takes the late clock arrival at the reference register as the
  edge against which a maximum output delay counts (591.5 ps at SS), and the early one for a
  minimum output delay, without reconvergence credit. The flow's timer, like the hand-off,
  takes the early arrival for setup (509.9 ps) with a credit of 31.8 ps for the clock path that
  the reference register shares with the launching register. The sign-off command's output
  slacks are therefore about 50 ps larger than the flow's on the same files, for setup and for
  hold alike (50.1 ps of hold at SS on this port).
- ``at_mean_arrival`` picks the reference register afresh in each session, as the register
  nearest the mean at the corners loaded. The sign-off command loads one corner a session and
  picked ``u_merge.g_tile[1].u_buffer.g_class[0].g_entry[5].value[65]``, and the hand-off, whose
  session loads both corners, picked ``u_merge.g_tile[3].u_buffer.g_class[1].g_entry[1].value[27]``.
- A port delay given as a number cannot take the reconvergence credit, which was 37.6 ps on this
  port with the hand-off's reference register.

The hand-off's output setup on this port is thus 37.8 ps below the flow's timing of the
project's constraints with the same reference register, 37.6 ps of it the reconvergence credit
and 0.2 ps the view. The credit is not taken back, because the SoC's registers share no part of
the block's tree with the launching register, so the hand-off's own figure is the output setup
margin that the SoC should count on, +80.2 ps on the views of release 1.2 (signoff-15). The
timer also notes that the case analysis on ``scan_en`` cannot reach inside the view. The views were written with
``scan_en`` free, so that they keep the scan arcs for the shift mode, and they keep them in the
functional mode too.

The routed netlist timed with the hand-off constraints and without reconvergence removal gave
hold slacks down to -27.2 ps at FF on the hand-off of release 1.0 (signoff-10). The records of
releases 1.1 and 1.2 do not give this figure. Clock reconvergence
pessimism removal must therefore be enabled in any analysis that reads the hand-off.

Resets
------

Each reset
~~~~~~~~~~

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous to their own clocks, so both
clocks must run while a reset is asserted. Each is registered once on entry, and the tiles
register ``core_rst_n`` once more. The cycles are counted as in the interface specification,
section "Resets". ``a`` is the first cycle of the reset's own clock in which the port is low, and
``e`` the first in which it is high again.

==============  =================================================================================
Reset           Effect of this reset alone
==============  =================================================================================
``core_rst_n``  Empties every queue and buffer, clears the credit state, the occupancies and the
                counters, and marks every function and class as stopped. The caps and
                INIT_CREDITS that the register file holds in cycle ``e`` are copied and used
                after it. The register file keeps its contents.
``ctl_rst_n``   Returns the register file and the AXI4-Lite slave to their reset values. Every
                BAR is then disabled, so every request routed by address becomes an Unsupported
                Request. The datapath keeps running, and queued headers, credits, the copied
                caps and the counters are not affected.
==============  =================================================================================

Power-up
~~~~~~~~

====  =========================================================================================
Step  Action
====  =========================================================================================
1     Start both clocks, ``ctl_clk`` edge-aligned, with ``scan_en`` at 0 and both resets low.
      The transaction layer holds no header credits.
2     Hold ``core_rst_n`` low for at least two ``core_clk`` cycles, and until the register file
      has reset. Its last low cycle must be no earlier than the ``core_clk`` cycle that ends with
      cycle ``a + 1`` of ``ctl_rst_n``. When both resets fall together, four ``core_clk`` cycles
      meet this at either phase of ``ctl_clk`` (interface specification, section "Resets").
      A shorter reset can copy the register file's power-up contents as caps and INIT_CREDITS
      and leave the block without header credits. The specification sets no minimum for
      ``ctl_rst_n``. The testbench holds both low for 8 ``core_clk`` cycles and releases them
      together.
3     From ``e + 2`` the block returns credits of each class one a cycle, until the transaction
      layer holds the smallest of INIT_CREDITS, the smallest tile cap and the UR queue depth
      (8 with the reset values).
4     From cycle ``e`` the event source sends go for every function and class that can accept
      headers, because ``core_rst_n`` leaves them all stopped.
5     From the first AXI4-Lite transfer, software writes BUS_BASE, the BARs, VF_COUNT and
      VF_OFFSET. Until then every request routed by address is an Unsupported Request.
6     Where caps or INIT_CREDITS other than their reset values are wanted, software writes them
      and then asserts ``core_rst_n`` again, and steps 3 and 4 follow once more (testbench run
      ``caps``).
====  =========================================================================================

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The testbench checks the
outputs around every reset in every run of the block's testbench, and the runs named below drive
each reset alone under traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Port
     - After ``core_rst_n``
     - After ``ctl_rst_n``
     - Shown by
   * - ``crd_*_return``
     - Low from ``a + 2``. The first credit is returned in ``e + 2``.
     - Not affected.
     - Every testbench run, which checks the first credit at ``e + 2``.
   * - header in
     - From ``e + 3``, against the first credit. A header sent during the reset is a protocol
       error.
     - Not affected. Requests routed by address become Unsupported Requests.
     - Bench run ``resets``, which sends headers after a core reset but not in ``e + 3``
       itself.
   * - ``hdr_out_valid_*``
     - Low from ``a + 2``. A header leaves at the earliest 5 cycles (Unsupported Request) or 10
       cycles after it entered.
     - Not affected.
     - Every testbench run, and testbench run ``resets``.
   * - ``fc_*``
     - Events of cycles ``a`` to ``e - 1`` are dropped, and events are accepted from ``e``.
     - Not affected.
     - Bench run ``resets``, with events in the last cycle of the reset and the first after it.
   * - ``axil_*``
     - Not affected. The counters read as 0.
     - Readies and valids are low from ``a + 1`` to ``e``. The first transfer is at the edge
       that ends ``e + 1``.
     - Every testbench run, and testbench run ``resets`` with accesses queued for the first cycle.

The tile alone is reset under traffic, with a header and an event in each of the first cycles
after the reset, by the tile testbench's run ``reset``. After ``core_rst_n`` every queue stays
stopped until its go (testbench run ``stop_go``). The four-state reset check (``make check-reset``)
finds every control output of both levels known after reset. The earliest header-out cycles
follow from the pipeline and were not measured after a reset.

Scan
----

The block has full scan with 37 chains and one ``scan_en`` for all of them. Each chain stays
within one clock domain, so no lockup latch is needed. The test enable of every clock gate is
tied to ``scan_en``. Each chain passes its input to its output without inversion.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 14 20

   * - Chains
     - Ports
     - Clock
     - Flops each
     - Run
   * - 0 to 31 (chain ``4t + k`` is chain ``k`` of ``u_tile<t>``)
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - core_clk
     - 1,616 to 1,618
     - signoff-15
   * - 32 to 35, the top's registers
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - core_clk
     - 5,178 to 5,180
     - signoff-15
   * - 36, the top's registers, FUNC_ENABLE's twelve flops last (release 1.2)
     - ``scan_in[36]``, ``scan_out[36]``
     - ctl_clk
     - 2,040
     - signoff-15

In the shift mode ``scan_en`` is 1 and both clock pins take the same 100 MHz clock,
edge-aligned, with ``ctl_clk`` not divided. Loading the longest chain takes 5,180 cycles
(51.8 us). The project's scan check shifted a pattern through all 37 chains of the routed
netlist without a mismatch (signoff-15). The hand-off's chain file (``rtr_top.scan_chains``)
lists the flops of every chain in order, a flop inside a tile as ``u_tileN/NAME``.

In the shift mode the flat check of the block, with ``scan_en`` timed, gives +2,725.5 ps of
setup slack at SS, on a path from ``scan_en``, and +13.2 ps of hold slack at FF (signoff-15).

Scan enable
~~~~~~~~~~~

``scan_en`` is held at 0 in the functional constraints. In the shift constraints of release
1.1 it is no longer held at 1 but timed as an input on ``core_clk``, with the shift mode's
budget of every port (at most 5,000 ps and at least 0 ps after the rising edge at the reference
register). Its changes are then timed into the SE pins of the top's scan flops and clock gates
(22,755 and 389 in release 1.2, with ECO 2's twelve flops and four clock gates) and into the
``scan_en`` pins of the eight tiles, whose Liberty views keep their scan-enable checks. The shift paths stay timed, because no value of ``scan_en`` is assumed. With
``scan_en`` free the worst shift-path slacks equal those with it held at 1, and the sign-off
command times every one of the 47,350 endpoints that it timed with the constraints of 1.0, and
the 23,136 enables besides, with the same worst shift-mode setup slack of +3,924.8 ps at SS
(clocks-1-top).

The flow repairs hold from ``scan_en``, and its buffer tree is slow. On the worst setup path
the delay from the pin is 2,109.7 ps at SS and 1,017.7 ps at FF, and on the worst hold path
177.5 ps at SS and 109.1 ps at FF. The worst slacks of the paths from ``scan_en`` on the routed
top of signoff-10 are below (clocks-1-top). On the top of release 1.1 the project's scan enable
check gives the same slacks within 0.3 ps (+2,728.6 ps of setup at SS and +17.6 ps of hold at
FF, signoff-12), and the sign-off command +2,768.6 ps of setup at SS. On the top of release
1.2 the check gives +2,728.6 ps of setup at SS (signoff-15).

======  ===========  ===========  ======================  ======================
Corner  Setup        Hold         Setup, sign-off         Hold, sign-off
======  ===========  ===========  ======================  ======================
SS      +2,728.9 ps  +74.0 ps     +2,767.9 ps             +91.8 ps
FF      +3,882.6 ps  +17.6 ps     +3,890.4 ps             +28.0 ps
======  ===========  ===========  ======================  ======================

The first two columns come from the flow's static timer with the extraction that the hand-off
carries, and the last two from the sign-off command's timing run. Every worst path ends at the
SE pin of a scan flop in ``u_merge``, and the setup slack of ``scan_en`` at SS is now the worst
setup slack of the shift mode. The clock gates have at least +3,208.5 ps of setup and
+280.4 ps of hold, and the tiles +3,309.0 ps and +270.8 ps.

The tester may therefore change ``scan_en`` while both clocks run at the shift period of
10,000 ps, and need not stop them. A change must come from 0 to 5,000 ps after the clock edge at
the reference register, which follows a rising edge at the clock pins by 551.2 ps at SS and
312.0 ps at FF (see "Insertion delay"). The next rising edge of either clock must follow that
edge by a full shift period. A capture edge at the functional period right after a change of
``scan_en`` is not timed, and is not allowed.

Estimates and open items
------------------------

Estimates
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figures
     - Reason
   * - every slack through a memory, the arrivals at the memory clock pins, the block's
       insertion and skew, whose sinks include those pins, and the block's Liberty views
     - The memories' Liberty views are abstract and typical only. The tile's constraints
       derate them by 10% early and late.
   * - power and static drop
     - The macros count at the powers that the specification states.
   * - the tiles' part of the block's power
     - Each tile counts at its own sign-off figure, not at the activity of the workload.
   * - the tile's drop
     - It was judged at the via stacks over ``u_tile0`` alone. The other tiles sit at other
       phases of the top's 8.192 um group pitch.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - design rule check of the top
     - It ran on the sign-off command's default draw of windows (signoff-15), not on the
       whole layout.
   * - process monitor
     - The abstract of release 1.1 opens the keep-out and the channel below it (see Keep-out).
       The monitor's supply drop along the channel is not checked, because its current is not
       given, and the global router does not route along the channel unguided.
   * - output slacks of the sign-off command
     - Its timer counts a maximum output delay from the late clock arrival at the reference
       register, which gives about 50 ps more output slack than the flow's timer on the same
       files (see "Reading the views"). The hand-off's figures do not depend on it.
