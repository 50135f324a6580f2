Spare cells
-----------

Both levels of the derivative, ``rtr_tile_f256`` and ``rtr_top_f256``, carry groups of spare
cells from the floorplan on, so that a later change of function can be made in the metal layers
alone. Releases 1.x hold none.

Group
~~~~~

A group is one row of nine cells, 5.13 um wide, in this order:

=====  ====================  =============================================================
Cell   Master                Pins
=====  ====================  =============================================================
tie    TIELOx1_ASAP7_75t_R   ``L`` drives the group's tie net ``spare_ROW_COLUMN_low``
inv0   INVx2_ASAP7_75t_R     ``A`` tied low, ``Y`` open
flop0  SDFHx1_ASAP7_75t_R    ``CLK`` on ``core_clk``, ``SE`` on ``scan_en``, ``SI`` in a scan
                             chain, ``D`` tied low, ``QN`` to the next scan input
flop1  SDFHx1_ASAP7_75t_R    as flop0
mux    AO22x1_ASAP7_75t_R    ``A1``, ``A2``, ``B1``, ``B2`` tied low, ``Y`` open
nand   NAND2x1_ASAP7_75t_R   ``A``, ``B`` tied low, ``Y`` open
nor    NOR2x1_ASAP7_75t_R    ``A``, ``B`` tied low, ``Y`` open
inv1   INVx2_ASAP7_75t_R     ``A`` tied low, ``Y`` open
buf    BUFx4_ASAP7_75t_R     ``A`` tied low, ``Y`` open
=====  ====================  =============================================================

The kit has no two-input multiplexer. The AO22 with one of the group's inverters on the select
(``S`` to ``B2``, its complement to ``A2``) is one. The flops and the AO22 fall under the
padding rule, so each keeps a free site on either side, and two sites stand between two of them
because placement pads each cell of the pair. The group begins and ends with unpadded cells, so
that placed cells may abut it.

Cells are named ``spare_ROW_COLUMN_CELL``, where ``ROW`` and ``COLUMN`` are the indices of the
group's bin, counted from the lower left corner of the core. The names do not change as long as
the outline, the pitch and the macro places stay the same.

Placement
~~~~~~~~~

The core is divided into a grid of bins no wider or taller than the level's pitch
(``SPARE_PITCH``). Each bin that holds a free stretch of row takes one group, at the legal site
nearest the bin's centre on a row whose middle lies in the bin. Rows under macros and their halos,
placement blockages (the top's keep-out and the channel under it) and cells already placed (taps
and end caps) are not free, and a group keeps 1 um from macro halos, blockages and the core's
sides. The two rows at the bottom and top of the core take no group. A group that lands within
half a pitch of another group nearer its own bin centre is dropped. Without that rule a narrow
channel that runs along a bin edge would get two groups side by side.

The groups are made by ``flow/common/spare_cells.tcl``, sourced in the tap step's hook
(``POST_TAPCELL_TCL``), ahead of the power grid, placement and the scan stitch. The tile sets
``SPARE_PITCH`` to 16 um and the top to 32 um, and the script's default is the 40 um of the plan.
The script cannot run in the floorplan's hook. The tap step does not cut a row that already holds
a placed cell, so its end caps then land on the macros, and it drops every tap that a group
covers. Sourced after the tap step, the script left the rows and taps of the product tile's trial
as they were without groups (run spare-1).

All spare cells are placed fixed, so placement and legalization leave them where they stand.
The gates, the tie cells and the tie nets are set dont_touch, because buffer removal takes out
every buffer that is not, and repair merges tie cells. The flops are not set dont_touch,
because the clock tree builder stops on a flop under dont_touch. Once the chains are stitched,
each spare flop drives the next scan input, so that no step sees it as unloaded, and the tree
builder drives its clock pin like any other flop's.

A metal change that uses a spare cell clears its dont_touch, takes its inputs off the tie net and
connects its output. The check below then lists those inputs by net.

Size
~~~~

The pitch of each level is chosen so that the spare logic cells (eight in each group, the tie
aside) come to about 1% of the level's logic cells. For ``N`` logic cells that needs ``N / 800``
groups. Spread evenly over a free row area ``A``, the groups stand ``sqrt(800 A / N)`` apart.

The tile's free rows lie in wide columns between the macros, where this holds. Its 52,747
logic cells need 66 groups on 16,746 um2 of rows, which gives 15.9 um. The top's free rows are a
spine about 65 um high and 687 um long and five usable channels of about 140 by 10 um. A channel
narrower than the pitch takes one group per bin height, so the area formula overstates the count
there. With a pitch ``p`` the spine takes two rows of groups up to 65 um, and the count is about
``2 x 687 / p + 5 x 140 / p``. The 63 groups that 49,911 logic cells need give 33 um, and 32 um
is used.

The 40 um of the plan is an upper bound. At 40 um the same floorplans take 12 groups on the tile
(0.18%) and 49 on the top (0.79%).

===============  ===========  ==========  =========  ======  =========  ===========  ======
Level            Logic cells  Free rows   Pitch      Groups  Spare      Spare logic  Share
                 (synthesis)  (um2)       (um)               cells      cells
===============  ===========  ==========  =========  ======  =========  ===========  ======
rtr_tile_f256    52,747       16,746      16         70      630        560          1.06%
rtr_top_f256     49,911       48,848      32         62      558        496          0.99%
===============  ===========  ==========  =========  ======  =========  ===========  ======

The counts are those of run spare-1 at the floorplans of both levels. The share is taken
against the logic cells of synthesis, buffers and ties aside. Against all cells of the placed
layouts, which hold the repair buffers too, it is 0.94% for the tile when routed and 0.78% for
the top when placed.

Checks
~~~~~~

``scripts/spare_cells.tcl`` reads a layout and lists every spare cell with its group, master,
place and inputs in ``LAYOUT.def.spares``, which goes into the hand-off. ``make spare-rules
LEVEL=... CHECK_DEF=...`` runs it on any layout, and ``make check-spares`` runs it on the
floorplan and on the routed layout of both levels, the routed one against the floorplan's
listing. It fails when:

- a group lacks a cell, or holds a cell of another kind or of no known role
- a spare cell is not fixed, or stands elsewhere than in the floorplan's listing
- an input of a spare cell is on no net, or on a net with no driver
- a spare flop is not clocked from ``core_clk`` through buffers and inverters, does not take
  its scan enable from ``scan_en``, or is in no chain that runs from a ``scan_in`` port to its
  ``scan_out`` port

Before the chains are stitched, as in the floorplan, the chains are not judged and the check
says so. A group that is gone as a whole is seen only against an earlier listing. The fault
cases in ``tests/cases/spares/`` (a spare flop off its clock net, a group without its NAND)
must fail the check on the placed tile, and ``make spare-faults`` runs them.

The spare cells need no entry of their own in the sign-off configurations. Their
``[[inserted]]`` entries already hold ``scan_en`` at 0, the spare flops have no partner in the
synthesized netlist or the RTL, and with ``scan_en`` at 0 their outputs reach no port. With the
groups in place the equivalence checker proved the placed tile equal to the RTL, and the sign-off
command's structure, crossings, equiv and rtl checks and the scan shift check passed at both
levels (run spare-1). The reset check simulates the RTL, which holds no spare cells.
