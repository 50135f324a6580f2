First full pass of the derivative at 2,048 functions
====================================================

Both levels of the derivative, ``rtr_tile_f256`` and ``rtr_top_f256``, were taken from release
1.2's RTL at ``FUNCS_PER_TILE`` = 256 through synthesis, floorplan, placement, scan, clock tree,
routing and GDS, then through the sign-off command and the project's own checks
(``make own-checks-f256``). The tile's stages ran on eight threads, as did the top's.

Synthesis
---------

The product's synthesis script on the derivative's copies (synth-1-f256-tile and -top):

===============  ============  ============  ==================  ===========
Level            Cells         Registers     Area (um2)          SLVT
===============  ============  ============  ==================  ===========
rtr_tile_f256    52,863        11,978        12,239.3 (macros    5.1%
                                             4,775.2 of it)
rtr_top_f256     49,925        22,853        9,795.7             2.7%
===============  ============  ============  ==================  ===========

synth-1 gave 61,225 and 50,048 cells at 256 functions with the script of that time. The
plan's estimates of 61,000 and 50,500 cells are therefore high for the tile; the limits
(54,000 and 36,000 cells at placement) are the specification's and were not changed.

Tile
----

The first outline (163.296 x 139.872 um) is tall enough for the footprint script to stack the
attribute macros on the banks. Detailed routing then left 107 M4 spacing faults beside the tail
table's pins, which the router reported as tracks taken by an obstruction (route-1-tile-f256)::

  [WARNING DRT-9910] 107 violations are left after 4 rounds; this layout does not close.
    18 at ( 120.90 12.97 ) - ( 120.95 14.22 ): an obstruction takes the tracks

With the macros in the product's columns (``TILE_MACROS_STACKED = 0``) the tile routed with no
violation (route-2-tile-f256), and with the spare groups as well (route-3-tile-f256).

==============================  =================  =================  =================
Tile                            route-1            route-2            route-3 (spares)
==============================  =================  =================  =================
Placed setup, SS                -26.4 ps           +38.1 ps           +33.0 ps
Detailed route violations       107                0                  0
Final setup SS / hold FF        not finished       +65.8 / +13.5 ps   +63.9 / +5.9 ps
Utilization at the floorplan    51.1%              51.1%              51.7%
==============================  =================  =================  =================

Top
---

Before any timing repair, the placed top misses by 317 ps (route-1) and 236 ps (route-3) on
the AXI input paths of ``ctl_clk``, which cross the upper tiles on M7 from the north pins. The
repair after the clock tree closes them, +46 and +54 ps at global route, as in the product.
``core_clk``'s worst placed path was a scan input into a tile at -29.8 ps. Both routes had no
violation. The clock-layer stage joined 44 trunk nets of route-1 (17.72 um below M6) and 37 of
route-3 on M6 and M7 again. In route-2 the abstract refused the keep-out's channel, because the
free M3 stretch under the keep-out had moved from x 166.986 to 172.908 um to 166.014 to
170.532 um. Route-3 obstructs the stretches from the floorplan on.

Sign-off
--------

signoff-16 was the first pass. Its tile run failed only the checks that need the bench, which
then still named the product's module, and the record, and its top run was stopped because a
make of the own checks rebuilt the top under it. signoff-17 ran on route-3 with the derivative's
first benches: the tile passed, and the top's run was killed twice by the kernel for memory
beside CI and other runs. signoff-18 ran on route-3 with the benches of c3efd88 and
``--record``::

  SIGNOFF PASS rtr_tile_f256: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL rtr_top_f256 (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's power, ir and levels checks stopped on the tile's report::

  ERROR levels       0 of 1 items passed, 0 s
          error run: macro.report: there is no file build/signoff/rtr_tile_f256/report.json

The top's run began at 21:30, while signoff-18-tile was still running, and that run empties its
folder first. The tile's run passed 14 minutes later. The top's other checks passed: setup
+88.2 ps and hold +16.7 ps over all corners, drc, lvs, gatesim, 26 of 30 and 18 of 20 mutants.

Own checks
----------

``make own-checks-f256`` on route-3 (own-2-f256). Every check passed but the top's clocks::

  PASS slow core_clk          insertion  296.6 ps (at most 350), skew  57.9 ps (at most 80), 12126 sinks
  FAIL slow core_clk          insertion  646.1 ps (at most 600), skew  97.9 ps (at most 100), 117945 sinks, flops 548.2 to 646.1, memories 580.1 to 630.0
  FAIL slow ctl_clk           insertion  614.7 ps (at most 600), skew  41.2 ps (at most 100), 2040 sinks, flops 573.5 to 614.7
  PASS func  slow setup worst slack    +53.5 ps, total negative slack        0.0 ps
  PASS func  fast hold  worst slack     +5.9 ps, total negative slack        0.0 ps
  PASS ctl_clk may lag  core_clk at the pins by  66.36 ps
  PASS ctl_clk may lead core_clk at the pins by  26.34 ps
  PASS rtr_tile_f256 utilization 51.7% of the free core (at most 52%): 53603 cells, 8530.2 of 16515.2 um2, 6 macros
  PASS clock_layers          0  of 562 clock nets above the leaf buffers run 0.00 um on M1 to M5 away from pins
  PASS rtr_top_f256: 62 spare groups of 558 cells, 62 of them ties, 124 spare flops, 37 scan chains

The clock pin check passes by its own rule, but the lead of 26.3 ps is below the 33 ps that the
SoC may give ``ctl_clk``, which DR-23 keeps. In the first pass's own checks (own-1-f256, on
route-1) the top's insertion was 604.5 ps and the lead 27.3 ps. Those checks ran while the
make rules changed, so their other figures are not kept.

Left open
---------

* The top's insertion delay at SS (646.1 ps against 600) and the lead of ``ctl_clk`` (26.3 ps
  against 33). The product's tree settings were kept, and no tree designed for the longer
  spine was tried.
* No hold padding on the paths between the two clocks.
* The keep-out's channel was not routed by the SoC test case (``make check-keepout-route``),
  whose guides are the product's.
* DRC ran on the sign-off command's default windows only.
