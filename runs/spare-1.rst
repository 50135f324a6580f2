Spare cells on both levels of the derivative
============================================

The spare groups of ``flow/common/spare_cells.tcl`` were first tried on the product tile, with
the script sourced by a trial change of ``flow/rtr_tile/config.mk`` that was not committed, at a
pitch of 16 um. They were then run on the derivative's tile (16 um) and top (32 um), sourced in
the same way from their configurations, from synthesis to the routed layout. Every stage ran on 4
threads.

Placed in the floorplan's hook, the groups stopped the tile's detailed placement. The tap step
leaves a row that holds placed cells whole, so five rows with groups kept their full width, their
end caps stood on both header banks (10 overlaps), and each pair of padded cells one site apart
broke the placer's padding (74 cells). The router's lines are in ``tools/README.rst``. Cutting
those rows in the script instead gave the same rows as a run without groups, but the tap step then
dropped the 4 taps that fell on groups. The groups now follow the tap step and keep two sites
between padded cells. The product tile's rows and taps then equalled those of a run without
groups, and its 36 groups reached the routed layout in their places.

The sign-off command then refused the routed netlist, because the tie net bore the tie cell's
name::

  ERROR: Cannot add cell `\spare_0_1_tie' because a signal with the same name was already created

The tie net is now ``spare_ROW_COLUMN_low``. After that change every check below passed on the
product tile's trial.

=======================================  ==========================  ==========================
Check                                    rtr_tile_f256 (70 groups)   rtr_top_f256 (62 groups)
=======================================  ==========================  ==========================
spare check, floorplan                   PASS, 1.06% of 52,856       PASS, 0.99% of 49,925
spare check, routed, against floorplan   PASS, 0.94% of 59,547       PASS, 0.71% of 70,026
flow checks after placement              passed                      passed
scan chains, placed and routed           12,118 flops in 4 chains    22,977 flops in 37 chains
scan shift simulation, routed            PASS, 4 chains              PASS, 37 chains
equivalence checker, placed netlist      EQUIVALENT (exit 0)         not run
manufacturability rules, routed          all 0                       clock_layers 28, others 0
sign-off structure, crossings            PASS                        PASS
sign-off equiv, rtl                      PASS                        PASS
sign-off gatesim                         bench does not build        not run
sign-off placement, electrical, clocks   PASS                        PASS
sign-off slack                           PASS                        FAIL, hold shift FF -0.4 ps
sign-off early, placed                   PASS                        not run
=======================================  ==========================  ==========================

On the tile, sign-off's equiv proved 12,109 registers' next states and 11,978 registers' clocks,
the design's own, so the spare flops' clocks rest on the spare check and the clock checks. Its
gatesim did not build the derivative's bench, which instantiates ``rtr_tile``. That is a fault of
the derivative's bench and not of the groups, and gatesim passed on the product tile's trial with
its 36 groups.

The top misses hold in the shift mode at the fast corner by 0.4 ps, from ``scan_en`` through
three buffers to the scan enable of
``u_merge.g_tile[3].u_buffer.g_class[0].g_entry[5].value[75]$_DFF_P_``, whose clock arrives
97 ps after the input's reference. The project's own ``scan_en`` check reads +34.0 ps at the
same flop. The same top without groups, routed in a scratch folder from the same netlist and
views, passed sign-off's slack with +17.8 ps of hold. The spare flops add 124 loads to
``scan_en``, but the cause was not traced further. The clock layer rule fails on both tops, 28
nets with 11.88 um below M6 with groups and 32 nets with 11.26 um without, so it is not the
groups' doing.

=================================  ===============  ===============  ===============  ===============
Figure                             Tile without     Tile with        Top without      Top with
=================================  ===============  ===============  ===============  ===============
Worst setup slack, slow (ps)       +65.8            +63.9            +37.4            +56.5
Worst hold slack, fast (ps)        +13.5            +5.9             +17.9            +18.1
Flops, flop clock skew slow (ps)   11,978, 26.8     12,118, 30.5
Design area (um2)                  13,960           14,064
Sign-off slack, setup / hold (ps)                   +90.1 / +5.3     +42.4 / +17.8    +63.8 / -0.4
=================================  ===============  ===============  ===============  ===============

The flow's figures are from the extracted final layouts, the tile's by ``export.tcl`` and the
top's after its ECO round. The tile's worst hold at the fast corner is the write data of
``g_bank[0].u_hdr.u_mem`` in both runs. At a pitch of 40 um the same floorplans take 12 groups on
the tile (0.18%) and 49 on the top (0.79%).

Not run: the sign-off command's grid, routing, antenna, DRC and LVS checks on either level, its
gatesim and early checks on the top, and the equivalence checker on the top.
