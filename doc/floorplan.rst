Floorplan, power grid and port constraints
------------------------------------------

The block is laid out in two levels. One hardened tile, ``rtr_tile``, is placed eight times by
the top, ``rtr_top``, in two rows of four that face a horizontal spine holding the top's own
logic. The tile routes on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power. The sizes
below follow from the first synthesis at ``FUNCS_PER_TILE`` = 128 and are set again whenever the
cell area moves by more than the utilization window allows.

Tile
~~~~

Size
^^^^

The tile's outline comes from its standard-cell area at 52% of the free core, plus the six
macros and their row halos, with an aspect set by the top's outline.

========================================================  ===========
Item                                                      Value
========================================================  ===========
Cell area after synthesis                                 3,988.1 um2
Scan flops (6,468 flops, 5 sites wider each)              +471.5 um2
Cell area to place                                        4,459.6 um2
Free core at 52%                                          8,576 um2
Macros (2 x 16.72 x 84, 2 x 16.72 x 42, 2 x 8.36 x 33.6)  4,775.2 um2
Row halos of 1.08 um around the macros                    898.0 um2
Core area                                                 14,249 um2
========================================================  ===========

The top is ``4W + 3c`` wide and ``2H + S`` high for a tile of ``W`` by ``H``, channels ``c``
of 12 um and a spine ``S`` of at least 64 um. For a 2:1 outline with the smallest spine,
``4W + 36 = 2(2H + 64)``, so the tile is 23 um wider than high. With 1.08 um margins this gave
a core of 2,432 sites by 402 rows (131.328 x 108.54 um) and a die of 133.488 x 110.752 um. On
that die the utilization check measured 52.1% of the free core after the floorplan (4,473.7 of
8,581.1 um2, route-3-tile), so the core has one row more. With 403 rows (108.81 um) and a die of
133.488 x 111.008 um, 0.118 um above the last row, the cells take 51.9% (route-4-tile). The
header banks need 90 um of height, which the tile exceeds.

The die height is 0.032 um more than a multiple of the M6 pitch (0.064 um), so that a tile
mirrored about its x axis keeps its M6 tracks on the top's M6 grid. The die width is a multiple
of the M5 pitch (0.048 um) for the same reason in x.

Macro placement
^^^^^^^^^^^^^^^

The macro pins all lie on the left edge of R0, on M4. The western macros are mirrored (MY) so
that their pins face east, and the eastern ones stay R0 and face west, each toward a column of
standard cells. Macros are found by master and assigned in name order, the first of each kind
to the west.

==================  ===========  ===========  =======================================
Macro               Role         Orientation  Place
==================  ===========  ===========  =======================================
fakeram_256x128     bank 0       MY           west core edge, on the core floor
fakeram_256x128     bank 1       R0           east core edge, on the core floor
fakeram_256x64      attribute 0  MY           inner west column, above the link table
fakeram_256x64      attribute 1  R0           inner east column, above the tail table
fakeregfile_128x64  link table   MY           inner west column, on the core floor
fakeregfile_128x64  tail table   R0           inner east column, on the core floor
==================  ===========  ===========  =======================================

A standard-cell channel of 16.2 um stands between each bank and its inner column. It takes the
write data and address drivers of the bank, the read data path to the output lane and the
bank's hold buffers, one or two for each of the bank's 140 or so inputs that fail the macro's
hold at the fast corner (the hold case of the design review). Rows narrower than 14 um beside a
macro get no taps, and 14 um plus a 1.08 um halo on each side gives the 16.2 um. The centre column (32 um) holds the pick loop, the per-queue heads and counts and the
enqueue and dequeue control, between the pin edges of both register files and both attribute
macros. Above the banks a strip of 24.5 um of standard cells runs along the spine edge, where
the input and output registers of the ports sit.

Where a future tile is tall enough for a bank and its attribute macro in one column
(128.2 um of core), the footprint script stacks them at the core edge, bank above, and leaves
only the register files in the inner columns.

Pins
^^^^

All signal pins lie on the spine edge (north in R0) on M5, over the standard-cell columns, and
none within a halo of a macro's span. The pin placer orders them within those stretches by the
placed logic. The upper row of tiles is mirrored at the top, so every tile's pins face the
spine.

Layers and reserved tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^

Signals route on M2 to M6. Every fifth M6 track is reserved for the top's routes over the tiles.
It is taken out of the tile's M6 track grid and covered by an obstruction one wire wide (32 nm),
which keeps the router off it and off wrong-way jogs across it. The obstructions are left out of
the tile's LEF abstract, so that the top may route on these tracks.

Power grid
^^^^^^^^^^

A wire wider than 32 nm on M6 needs 72 nm of spacing, and a free stretch between two reserved
tracks leaves 0.288 um between the reserved wires' edges, less than the 0.304 um that the next
width (160 nm) needs with its spacing on both sides, so no wide M6 strap fits. The
M6 supply is therefore carried by groups of four minimum-width wires, VDD VSS VDD VSS, on the
four free tracks between two reserved ones.

======  ===========================================  =============================
Layer   Shapes                                       Joined to
======  ===========================================  =============================
M1, M2  rails of 18 nm on every row                  M5 by V2 to V4 stacks
M5      straps of 120 nm, VDD and VSS 5.4 um apart,  M6 by two V5 cuts a crossing,
        1.08 um apart over each macro                macro M4 pins by V4
M6      groups of four 32 nm wires every 3.2 um      the tile's pins
        (one group in ten periods)
======  ===========================================  =============================

The router's grid generator makes no V5 via onto a 32 nm M6 wire, so the M6 groups, their V5
cuts and their pins are drawn by the flow's own script (``flow/common/power_groups.tcl``) with
the technology via, two cuts 58 nm apart on each 120 nm strap.

The drop budget of a tile is 1.0% (7 mV at 0.7 V). The top feeds each tile through V6 cuts
onto these M6 groups at least every 4.1 um along every wire, so the tile's own drop is counted
from those points. The largest contributions follow from the layer and via resistances of the
platform's RC tables (M5 3.9 ohm/um at 120 nm, M6 11.9 ohm/um, V2 and V3 17.2 ohm, V4 and V5
11.8 ohm).

=================================================  ===========  =======
Path                                               Current      Drop
=================================================  ===========  =======
M6 wire between two feed points over a bank        9.9 uA/um    0.25 mV
(6 mW, 52 VDD wires over 16.72 um)
M6 wire over a register file (2.5 mW, 20 wires)    21 uA/um     0.52 mV
V5 into a register file (160 crossings, 320 cuts)  11 uA a cut  0.13 mV
V4 into a register file (44 pin rows, 8 straps)    10 uA a cut  0.12 mV
Cells at 1.8 uA/um2: rail, stack, M5, V5 and M6    per row      0.4 mV
=================================================  ===========  =======

These estimates rest on the macros' stated power and on an assumed logic density, since no
activity existed when they were made. They leave the tile well inside its share. The sign-off
drop check must be fed at the same points for the figure to mean what the budget says, which
are the M6 groups at the x positions of the top's M7 groups. Fed at the top's via stacks over
``u_tile0``, it gave 0.44% on the routed tile (signoff-10-tile, on route-4-tile's layout). The other tiles
sit at other phases of the top's 8.192 um group pitch, and their drop was not judged alone.

Placement rules
^^^^^^^^^^^^^^^

Every flop is swapped for the scan flop of the same drive and threshold (``DFFHQN`` to
``SDFH``) right after the floorplan. Its scan enable goes to ``scan_en``, which placement then
buffers, and its scan input is tied low through one tie cell whose net no step may rebuffer,
until the chains are stitched by location after placement. Scan flops and cells with five or
more signal pins keep one free site on each side in global and detailed placement.

Top
~~~

Outline
^^^^^^^

========  =========================================================
Item      Value
========  =========================================================
Tile      133.488 x 111.008 um
Channels  12 um, three between the four tiles of a row
Spine     64.032 um (the smallest at or above 64 um on the M6 grid)
Die       569.952 x 286.048 um (1.993 : 1)
========  =========================================================

The lower row (``u_tile0`` to ``u_tile3``, west to east) stands in R0 on the south edge and the
upper row (``u_tile4`` to ``u_tile7``) in MX on the north edge, every tile ``W + c`` apart. Both
rows reach the die edges, and their pins face the spine. The tiles lie outside the core's rows
and are placed directly.

Keep-out
^^^^^^^^

The 30 x 30 um process-monitor keep-out stands in the lower half of the spine, centred on the
channel between ``u_tile0`` and ``u_tile1``, at x 124.488 to 154.488 um and y 111.78 to
141.78 um. Its lower edge stands on a row boundary, so that its upper edge falls inside a row
that it cuts. An upper edge 4 nm under a row boundary had left two taps of the row above without
their rail. Its top is 1.2 um below the block's middle. It is a placement blockage and an
obstruction on M1 to M5, and the rows through it are cut at its edges. The banks at the tile
edges keep the nearest tile pin 9.9 um away. The dispatch bus passes it on M6 and M7.

Pins
^^^^

=============================  =====  =====  =================================
Ports                          Edge   Layer  Stretch
=============================  =====  =====  =================================
``hdr_in_*``, ``crd_*``        west   M4     the spine, 2 um in from the tiles
``hdr_out_*``, ``fc_*``        east   M4     the spine, 2 um in from the tiles
``core_clk``, ``ctl_clk``      north  M7     4 um about the middle, over the
                                             middle channel
``axil_*`` and resets          north  M7     50 um about the middle, 3 um
                                             clear of the clocks
``scan_*``                     south  M7     30 um about the middle
=============================  =====  =====  =================================

The north and south pins stand over the tiles on M7, which the tiles leave free, and reach the
spine on M7, 2 um or more from a tile's side. The two clocks stand over the channel between
``u_tile5`` and ``u_tile6``, and each enters through a BUFx16f at the channel's top, which
drives the wire of about 110 um down the channel to the spine. From a pin over a tile, the wire
to that buffer had run down to the spine and back. The buffer of every other north or south port
whose pin stands over a tile is moved after global placement to the spine's edge right below
its pin (``flow/rtr_top/port_buffers.tcl``), so that the port's wire runs straight down on M7.
Left to the placer, these buffers stood at the top of the nearest channel, and the router ran
each port's wire down to the spine and back up the channel, about 300 um, which broke the slew
limit at 115 pins (signoff-4-top). The top's bump pads on the M9 straps and the top's via
stacks on a tile's M6 pins are the sign-off drop check's feed points
(``scripts/power_sources.py``).

Layers and power grid
^^^^^^^^^^^^^^^^^^^^^

Signals route on M2 to M7. Every fourth M7 track is reserved for the SoC in the same way as the
tile's M6 tracks. The spine has M1 and M2 rails, 120 nm M5 straps and 288 nm M6 straps, both
5.4 um apart, under a mesh of M8 and M9 straps with the pins on M9. Minimum-width M7 groups on
the three free tracks between two reserved ones join the mesh to the spine's M6 and to the
tiles' M6 pins. The groups are VDD VSS VDD and VSS VDD VSS in turn, one every 4.096 um, so that
each net reaches each tile's M6 wires at least every 4.1 um. Their V6 and V7 cuts stand 78 nm apart,
since the deck wants 45 nm between cuts.

M8 and M9 have 0.4 ohm a square in the PDK, and the deck allows them at most 2 um wide with
1 um between wide wires. Both carry 1.6 um straps 1.0 um apart, VDD and VSS in turn, so that
each net has a strap every 5.2 um on each layer, joined by arrays of 5 x 5 V8 cuts. The M7
wires between the mesh and the tiles' pins are 12.5 ohm/um, so the M8 pitch sets their length.
With M8 straps 12.8 um apart a net had its drop mostly on M7, and with M9 at the 50 um bump
pitch a single strap carried each bump's current along it.

The top's share of the drop is 1.5%. The bumps stand in a staggered array centred on the die,
rows 50 um apart and VDD and VSS in turn every 25 um in a row, so that each rail's bumps are
50 um apart. Each bump's 16 um pad feeds the M9 straps of its net that lie under it, which the
sign-off drop check takes as feed points every 2 um along each strap. The tiles draw 96% of the
block's power (395.3 of 410.5 mW, signoff-10-top), about 70 mA each (49.4 mW in
signoff-10-tile).

==================================================  ========  ========
Grid and feed points                                VDD drop  VSS drop
==================================================  ========  ========
M8 every 12.8 um, M9 every 50 um, a point a bump    14.2%
M8 and M9 every 5.2 um, 16 um pads                  0.64%     0.96%
==================================================  ========  ========

These estimates come from the router's drop analysis on the top's floorplan, with each tile
drawing 49.4 mW and the layer resistances of the sign-off check. The top's own cells are left
out. In sign-off on the routed top, the grid of the first row gave 10.0% (signoff-4-top) and
that of the second 0.39% (signoff-10-top).

Clock tree
^^^^^^^^^^

Each clock enters through a BUFx16f under its pin at the top of the middle channel. The tree
builder uses BUFx12f and BUFx16f buffers 160 um apart, with clock nets on M6 and M7 in global
routing, and reaches each tile's clock pin early by the longest clock path of the tile's timing
view. The clock nets get no double-spacing rule, because the global router does not apply the
clock layer range to nets that carry it, and with the rule most trunk nets ran partly on M2 to
M5 (route-13-top). After the tree, ``flow/rtr_top/cts_post.tcl`` adds delay stages on the
placement's estimates. The detailed router still left 47 trunk nets with short runs on M4 and
M5 where other clock nets or supply vias stand on their M6 tracks. ECO 1 of the routed top
joins those trunks again on M6 and M7 (``eco/``, run eco-1-top).

============  ====================================================  =====================
Delay         Brings                                                To
============  ====================================================  =====================
``ctl_clk``   the mean arrival of its flops, by BUFx4 stages at     within half a stage of
              its entry before the tree                             the mean of the top's
                                                                    ``core_clk`` flops
each tile     the tile's flops, taken at the middle of its view's   25 ps past the mean of
              shortest and longest clock paths at a 40 ps edge,     the top's ``core_clk``
              by BUFx4 stages at the tile's pin while it is more    flops, as near as the
              than 45 ps short of the aim, then by the one of       stage sizes allow
              eight stage sizes (about 18 to 40 ps) that comes
              nearest, if any does
============  ====================================================  =====================

The tile's aim lies past the top's mean because routing delays the top's flops more than the
tiles' pins. On route-15-top the top's flops came 24 ps later extracted than at placement, and
the tiles' flops 17 ps earlier.

The slow view of route-4-tile gives 198 and 272 ps for the shortest and longest clock paths,
235 ps at their middle. The tile's flops arrive 228 to 245 ps after its pin and its memories up
to 285 ps (route-4-tile), so the longest path left the tiles' flops up to 124 ps ahead of the
top's before the stages went in (route-9-top). On route-17-top every tile took one stage, and the block's
sinks arrive at 507.8 to 587.5 ps at the slow corner (79.7 ps of skew).

Constraints
~~~~~~~~~~~

Both levels are constrained in two modes, ``func`` and ``shift``, with every port given a delay
in each. In ``func`` ``scan_en`` is held at 0 and the scan ports get delays. In ``shift`` both
clocks run at 10 ns, ``scan_en`` is held at 1 and every port gets half the shift period. The
top's shift constraints of release 1.1 time ``scan_en`` as an input instead (integration notes,
section "Scan enable"). Port delays count from the mean clock arrival at the registers. Uncertainty is 35 ps for setup and
8 ps for hold, and cells and nets are derated 5% early and late, the memories' typical-only
views 10%. ``ctl_clk`` is edge-aligned with ``core_clk`` and timed with it.

Port drivers and loads
^^^^^^^^^^^^^^^^^^^^^^

===============  =================  ========  =============================================
Ports            Driver             Load      Reason
===============  =================  ========  =============================================
clocks           BUFx4_ASAP7_75t_R  as below  the last stage of the parent's clock tree
tile data ports  BUFx2_ASAP7_75t_R  2 fF      a spine repeater's input (0.5 fF) and about
                                              8 um of M6 or M7 (1.4 fF)
top data ports   BUFx2_ASAP7_75t_R  4 fF      the neighbour's port buffer (0.5 to 1 fF) and
                                              about 20 um of wire
===============  =================  ========  =============================================

The weakest usual port buffer drives every input, which is pessimistic for setup and keeps the
input slew realistic for hold. Loads stand on inputs too, as the wire outside the port.

Tile port budgets
^^^^^^^^^^^^^^^^^

Every tile port is registered inside the tile, so each port path is one register on the top's
side, the spine and one register in the tile. The longest is the dispatch broadcast from the
top's dispatch register to the farthest tile, up to about 500 um of repeated M6 and M7 wire
(about 225 ps at the slow corner), a fan-out to eight tiles (about 60 ps) and the register's
clock-to-output (65 ps), about 350 ps in all. The top gets twice that, 700 ps, as the external delay of
every tile port, inputs and outputs alike. The tile keeps 1,176 - 700 - 35 = 441 ps for its
port buffer, the wire to its register and setup. The merge at the east end sees the same
distances from the tile outputs.

===============================================  =====  ========  ========
Tile ports                                       Mode   Max (ps)  Min (ps)
===============================================  =====  ========  ========
``dsp_*``, ``tfc_*``, ``tout_credit_*``          func   700 in    0
``tout_valid_*``, ``tout_func``, ``tout_data``,  func   700 out   0
``tout_side``
``core_rst_n``, ``scan_en``, ``scan_in``         func   700 in    0
``scan_out``                                     func   700 out   0
every data port                                  shift  5,000     0
===============================================  =====  ========  ========

At the top, the scan ports take 200 ps in ``func`` (chains 0 to 35 on ``core_clk``, chain 36 on
``ctl_clk``), and the resets half of their own clock's period.

Checks of the floorplan
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` holds a placed level and its flow settings to these rules, and
``make check-floorplan`` runs it on the tile together with the fault cases in ``tests/cases/flow/``.

=================  =================================================================
Rule               Holds when
=================  =================================================================
routing_layers     signals on M2 to M6 in the tile, M2 to M7 at the top
reserved_tracks    one track in five (tile M6) or four (top M7) is out of the grid
                   and obstructed
scan_flops         no plain flop is left
scan_enable        every scan enable reaches ``scan_en`` through buffers, or an
                   even number of inverters
padding            every scan flop and cell with five or more signal pins has a free
                   site on each side
macro_position     every tile macro is fixed inside the core
macro_orientation  every tile macro faces a standard-cell column of at least 10 um,
                   and at the top R0 tiles stand on the south edge and MX tiles on
                   the north edge
halves             each memory type has one macro in each half of the tile
height             the tile die is at least 90 um high
utilization        the tile's cells take 48% to 56% of its free core (core less
                   macros and halos)
pin_sides          tile pins on the spine edge on M5 and over no macro, top pins on
                   their interface's edge, north and south ones within 10% of the
                   width of the middle
channels, spine    channels at most 12 um, spine at least 64 um
outline            width over height between 1.8 and 2.2
keepout            a 30 x 30 um blockage in the lower half of the spine over the
                   first lower channel, obstructed on M1 to M5, with no cell inside
                   and no tile pin within 5 um
=================  =================================================================

The flow itself fails after placement when the functional constraints leave an endpoint or port
unconstrained, when a name in the constraints of either mode matches nothing, when a macro is
loose, outside the die, off the manufacturing grid or overlapping another, when a supply pin is
off its net or a supply net is in pieces, and when the placement is illegal.

Derivative at 2,048 functions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tile, ``rtr_tile_f256``, and top, ``rtr_top_f256``, keep the product's plan:
two rows of four tiles facing a west-to-east spine, the upper row in MX, the same pins, edges,
layers, reserved tracks, power grid rules and keep-out. Their flow settings
(``flow/rtr_tile_f256/config.mk``, ``flow/rtr_top_f256/config.mk``) include the product's and
change only the design, the netlist, the outline and the tile's views. The sizes below follow
from the derivative's first synthesis (run synth-1-f256).

Tile size
^^^^^^^^^

==============================================  ============
Item                                            Value
==============================================  ============
Cell area after synthesis (52,863 cells)        7,464.1 um2
Scan flops (11,978 flops, 5 sites wider each)   +873.2 um2
Cell area to place                              8,337.3 um2
Free core at 52%                                16,033 um2
Macros and their row halos                      5,673.4 um2
Core area at 52%                                21,706 um2
==============================================  ============

For a 2:1 block with channels ``c`` of 12 um and a spine ``S`` of at least 64 um,
``4W + 3c = 2(2H + S)`` gives ``S = 2(W - H) + 1.5c``, so the tile must be at least 23 um wider
than it is high. A core of 2,984 sites by 510 rows (161.136 x 137.7 um) with the product's
margins gives a die of 163.296 x 139.872 um, 23.42 um wider than high, whose height is 0.032 um
over a multiple of the M6 pitch and whose width is a multiple of the M5 pitch, as the product's.
The core is a few rows and sites larger than 52% asks, to leave room for the spare cells. The
utilization check measured 51.1% of the free core at the floorplan (8,439.4 of 16,515.2 um2,
run route-2-tile-f256), and the floorplan rules 52.8% after placement.

The macros stand in the product's columns, the attribute macros above the register files of
the inner columns. The taller core would also hold them stacked on the banks in the outer
columns, but that arrangement left 107 M4 spacing faults at the tail table's pins after
detailed routing (route-1-tile-f256), where the product's columns routed clean
(route-2-tile-f256). ``flow/rtr_tile/footprint.tcl`` takes the choice from
``TILE_MACROS_STACKED``.

Top outline and keep-out
^^^^^^^^^^^^^^^^^^^^^^^^

========  =========================================================
Item      Value
========  =========================================================
Tile      163.296 x 139.872 um
Channels  12 um
Spine     64.864 um (the smallest at or above the 2:1 outline on the M6 grid)
Die       689.184 x 344.608 um (2.000 : 1)
Keep-out  x 154.296 to 184.296 um, y 140.94 to 170.94 um
========  =========================================================

The keep-out is placed by the product's rule, centred on the channel between ``u_tile0`` and
``u_tile1`` in the lower half of the spine, its lower edge on a row boundary. Its top lies
1.4 um below the block's middle. The abstract opens the channel under it on M1 over its whole
width and on M3 from x 166.986 to 172.908 um, the stretch that the routed top leaves free.

Clock layers after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^

The detailed router left a few clock nets above the leaf buffers with short runs on M1 to M5
(one net of 0.18 um in the tile, 44 nets of 17.72 um at the top, routing of the first pass).
Both levels therefore run ECO 1's steps (``eco/``) as a stage after routing, on a copy of the
routed database, before the final report and GDS (``derivative/derivative.mk``). The stage
leaves a level without such nets unchanged.
