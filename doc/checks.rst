Checks
======

A level is signed off when the sign-off command passes on it and the project's own checks
below pass too. The command judges function, equivalence, timing in every mode, the layout and
the power grid. The own checks measure the rest: the scan chains in simulation, the state of
the control outputs after reset, the clock tree against its skew and insertion targets, the
threshold mix, the tile's utilization and the channels between tiles, and timing across the
hierarchy.

Own checks
----------

Each check is a make target that writes its report to ``build/checks/`` and fails when a
figure misses its limit, when an input is missing or when a tool stops. A report holds one
``PASS`` or ``FAIL`` line for each figure. ``make own-checks`` runs every check and then the
fault cases. The checks read the routed views that ``make final-tile views-tile`` writes, and
the top's after ECO 2 (``make final-top-eco2``), with ECO 1's constraints, which ECO 2 keeps.
They never build those views, which must therefore be current.

==========================  ============================  =============================  ===================
Target                      Script                        Measures                       Limit
==========================  ============================  =============================  ===================
check-scan-tile,            scripts/scan_shift.tcl        a pattern shifted through      every flop and scan
check-scan-top                                            every chain of the routed      output as the chain
                                                          netlist                        file gives
check-reset                 tests/reset_xcheck_tb.sv      control outputs of both        never X or Z
                                                          levels' RTL after reset
check-clocks-tile           scripts/clock_report.tcl      skew and insertion of each     80 ps, 350 ps
                                                          clock, slow and fast corners
check-clocks-top            scripts/clock_report.tcl      the same, flat, and both       100 ps, 600 ps
                                                          clocks as one set
check-vt                    scripts/vt_share.tcl          SLVT share of each level's     at most 35%
                                                          standard cells
check-utilization           scripts/utilization.tcl       tile utilization at the        at most 52%,
                                                          floorplan, channels between    at most 12 um
                                                          the top's tiles
check-flat                  scripts/flat_timing.tcl       setup and hold of the top      no negative slack
                                                          with its tiles, both modes,
                                                          slow and fast corners
check-rules-tile,           flow/common/route_rules.tcl   clock layers above the leaf    0 of each
check-rules-top                                           buffers, padding, the tiles'
                                                          M6 tracks, the top's M7
                                                          tracks, on the routed levels
check-clock-pin-skew        scripts/clock_pin_skew.tcl    how far ``ctl_clk`` may lag    no negative slack
                                                          or lead ``core_clk`` at the    at either limit
                                                          top's pins, from the worst
                                                          slacks between the domains
check-scan-enable           scripts/scan_enable_timing    setup and hold from            no negative slack
                            .tcl                          ``scan_en`` to the scan
                                                          flops, clock gates and tiles
                                                          in the shift mode
check-keepout               eco/check_keepout.tcl         the top's abstract over the    open on M1 to M5
                                                          process-monitor keep-out and   there and on the
                                                          its channel                    channel, closed
                                                                                         elsewhere
check-keepout-route         eco/route_keepout.tcl         four signals of a stand-in     routed with no
                                                          monitor routed along the       violation in 10
                                                          channel in a one-block SoC     minutes
==========================  ============================  =============================  ===================

Scan shift
~~~~~~~~~~

The routed netlist is simulated in four states with the PDK's cell functions, which Yosys
reads from the slow-corner Liberty files of all three thresholds. Liberty gives the integrated
clock gates no function, so ``scan_shift.tcl`` writes a model of each one that the netlist uses
(a latch open while the clock is low, holding ``ENA | SE``, and an AND gate). The memories use
their simulation models from ``sim/``. The script also writes the testbench from the chain file
and the level's ports.

Every clock input is driven from one 100 MHz clock, ``scan_en`` is high and every other input
is low. A random pattern enters every chain for the longest chain's length plus 64 cycles. From
edge ``L`` on, where ``L`` is the chain's length in the chain file, each scan output must give
the bit that entered ``L`` edges before. After the last edge each flop's ``QN`` must be the
complement of the bit at its position, taken once more where the chain file marks the flop as
inverted. Because the flops start unknown, a break or a missing scan enable shows as X.

The check also fails when the chain file and the level's scan inputs disagree on the number of
chains, and when a chain skips a position. At the top the chain file must list every flop of a
chain in order, a flop inside a tile as ``u_tileN/NAME``.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``tests/reset_xcheck_tb.sv`` holds ``rtr_top`` and a separate ``rtr_tile``, both
from release 1.2's RTL (the patched copy of ``make eco2-sources``) with the memories' simulation
models, in the simulator's four-state mode.
``core_rst_n`` and ``ctl_rst_n`` are asserted together for 8 cycles and held for 8 more, then
released together on a ``ctl_clk`` edge, and the outputs are checked for 32 cycles more. The
clocks are edge-aligned at 1.176 ns and 2.352 ns. Every other input, ``scan_en`` included, is 0
throughout. The outputs are sampled in the middle of each ``core_clk`` cycle, and every sample
that is X or Z is a failure.

=========  ====================================================================================
Level      Outputs checked
=========  ====================================================================================
rtr_top    ``crd_p_return``, ``crd_np_return``, ``hdr_out_valid_p``, ``hdr_out_valid_np``,
           ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp``,
           ``axil_arready``, ``axil_rvalid``, ``axil_rresp``
rtr_tile   ``tout_valid_p``, ``tout_valid_np``
=========  ====================================================================================

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

``clock_report.tcl`` runs in the router. It reads the level's routed netlist with the slow and
fast libraries, the functional constraints with propagated clocks, and each corner's SPEF. At
the top it links the top's routed netlist with the tile's, and reads the tile's SPEF into each
tile instance with ``read_spef -path``. The tiles' registers are thus timed flat, and the
tiles' abstract views are not read.

The sinks are the clock pins of the flops and every clock pin of the memories. Clock gates are
part of the tree. A sink's arrival is the middle of its early and late arrival, which is its
arrival without the 5% derates. For each clock at each corner, insertion is the latest arrival
and skew is the latest less the earliest. Because ``ctl_clk`` is balanced to ``core_clk``, the
top also judges the sinks of both clocks as one set against the skew limit. Note that the
skew includes the memories' clock pins and is larger than that of the flops alone.

=========  ==================  =============
Level      Skew (ps)           Insertion (ps)
=========  ==================  =============
rtr_tile   80                  350
rtr_top    100                 600
=========  ==================  =============

SLVT share
~~~~~~~~~~

``vt_share.tcl`` counts the standard cells of a level's routed netlist by the threshold in
their names (``_R``, ``_L``, ``_SL``). Memories and tiles are not counted, and neither are tap,
fill and decap cells. The share of SLVT cells must be at most 35%. The top counts its own cells,
since each tile is judged at its own level. A cell of any other threshold fails the check.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

``utilization.tcl`` runs in the router on a DEF. For the tile it reads the floorplan DEF, which
holds the netlist as synthesized with the scan flops swapped in, and gives the figure at the
RTL freeze. Utilization is the standard-cell area over the free core, which is the core less
each macro with its 1.08 um row halo on every side. It must be at most 52%. Note that the
floorplan check in CI accepts 48% to 56% of the placed tile, while this check holds the freeze
figure to the specification's 52%.

For the top it reads the top's floorplan DEF and measures the channel between each pair of
neighbouring tiles in both rows. Every channel must be at least 0 and at most 12 um wide, and
the top must hold eight tiles in two rows.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` runs in the router. It links the top's routed netlist with the tile's,
reads the top's SPEF and the tile's SPEF into each of ``u_tile0`` to ``u_tile7`` with
``read_spef -path``, and reads the constraints of one mode with propagated clocks.
``check-flat-func`` and ``check-flat-shift`` report the worst setup and hold slack and the
total negative slack at the slow and fast corners. A negative slack fails, and the report also
holds the five worst paths of setup at the slow corner and of hold at the fast corner.

``make hold-trace`` (``hold_trace.tcl``) is no check but reads the same linked top. It lists
the 20 worst hold endpoints at each corner and reports the worst path at SS, and the paths to
the pins named in ``TRACE``, with the launch and capture clock paths expanded cell by cell.
The nets named in ``NETS`` are reported with their pin and wire capacitance. Each database is
named with ``CHECK_TOP_FINAL``, its constraints with ``CHECK_TOP_CONSTRAINTS`` and the mode with
``TRACE_MODE`` (``func`` unless given). It stops with an error when an input is missing.
``net_wire.tcl`` gives the wire length by layer and the vias of named nets in a routed DEF.

Fault cases
~~~~~~~~~~~

Each check is seen to fail on one bad input. The cases are shell scripts in
``tests/cases/checks/``, run by ``make own-faults``. Each writes a broken copy of its input
under ``build/checks/faults/``, runs the check on it, and passes only when the check fails for
that reason. They are kept apart from the floorplan check's cases because they need the routed
tile, which CI does not build.

=========================  ===================  ================================================
Case                       Check                Input broken
=========================  ===================  ================================================
scan_enable_tied_low       check-scan-tile      the scan enable of flop 5 of chain 1 tied low
reset_valid_unreset        check-reset          the reset of ``tout_valid_p`` removed from the
                                                dequeue
clock_leaf_detour          check-clocks-tile    a hundred times the wire resistance of one leaf
                                                clock net at the slow corner
vt_logic_slvt              check-vt             every logic cell of the tile moved to SLVT
channel_wide               check-utilization    the second lower tile moved 3 um east
flat_slow_tile             check-flat           ten times the resistance of every tile net at
                                                the slow corner
clock_pin_skew_late        check-clock-pin-     100 ps of source latency on ``ctl_clk`` at its
                           skew                 pin
scan_enable_held           check-scan-enable    the shift constraints of release 1.0, which hold
                                                ``scan_en`` at 1
eco_dips_left              the top's ECO        no round of reroute allowed, so that the
                                                released top's dips are left
eco_layout_open            the ECO's database   one M6 wire of a rerouted trunk taken out of
                           check                the ECO's DEF
eco2_cells_shut_in         ECO 2's rounds       one round only, so that new cells that the held
                                                wiring shuts in are left so
=========================  ===================  ================================================

Results
~~~~~~~

Every check ran in the build of signoff-15, a clean ``make signoff RELEASE=1`` of release 1.2,
on the routed tile and the top after ECO 1 and ECO 2 of that build (the layouts of route-4-tile
and of route-17-top after the ECOs), the utilization and channel checks on the floorplans of the same
build. The memories' timing views are typical only, and the clock figures that include them are
estimates.

=======================  =========================================================  ======
Check                    Figure                                                     Result
=======================  =========================================================  ======
scan shift, tile         4 chains of 1,616 to 1,618 flops, no mismatch in 1,682     pass
                         shift cycles
scan shift, top          37 chains, the tiles' 32 and the top's 5 (5,178 to 5,180   pass
                         flops on core_clk, 2,040 on ctl_clk), 22,755 top flops,
                         no mismatch in 5,244 shift cycles
reset                    every control output of both levels known from cycle 8     pass
                         of reset on
clocks, tile, SS         insertion 285.2 ps, skew 57.4 ps over 6,476 sinks (flops   pass
                         227.8 to 245.2 ps, memories 239.3 to 285.2 ps)
clocks, tile, FF         insertion 149.9 ps, skew 30.6 ps                           pass
clocks, top, SS          both clocks over the tiles and the top, insertion          pass
                         589.0 ps and skew 80.6 ps over 74,563 sinks (core_clk
                         flops 508.4 to 589.0 ps, memories 521.8 to 582.6 ps,
                         ctl_clk flops 545.9 to 577.2 ps)
clocks, top, FF          insertion 339.7 ps, skew 54.8 ps                           pass
clock pin skew           ``ctl_clk`` may lag ``core_clk`` by 56.8 ps and lead it    pass
                         by 39.2 ps with the hand-off's extraction, each limit
                         timed again at zero slack
scan enable              setup +2,728.6 ps at SS (signoff-15) to 22,755 scan        pass
                         flops, 389 clock gates and 8 tiles. The run's record
                         gives no hold figure.
SLVT share, tile         0.3% of 32,311 cells                                       pass
SLVT share, top          11.0% of 67,544 cells                                      pass
utilization              51.9% of the tile's free core at the floorplan (4,475.4    pass
                         of 8,616.5 um2)
channels                 12.000 um for each of the six channels                     pass
flat, func               setup +34.2 ps at SS and +294.9 ps at FF, hold +24.1 ps    pass
                         at SS and +13.2 ps at FF
flat, shift              setup +2,725.5 ps at SS and +3,870.1 ps at FF, on paths    pass
                         from ``scan_en``, hold +24.1 ps at SS and +13.2 ps at FF
rules, tile              clock layers 0 of 27 trunk nets, padding 0, M6 tracks 0    pass
rules, top               clock layers 0 of 539 trunk nets, padding 0, M6 over the   pass
                         tiles 0, M7 tracks 0
keep-out                 the abstract open on M1 to M5 over the keep-out and on     pass
                         the channel, closed elsewhere (11 rules)
keep-out route           four signals of a stand-in monitor routed along the        pass
                         channel with no violation
=======================  =========================================================  ======

The block's clock and the flat timing failed together on route-6-top and route-9-top. The tree
reached each tile's clock pin early by the longest clock path of the tile's view, and the
tiles' flops arrived up to 124 ps before the top's. Delay stages at the tiles' clock pins after
the tree, and a stronger tree, closed both (route-11-top). Stages of eight sizes, aimed 25 ps
past the top's mean flop arrival, then brought the block's skew to 79.7 ps (route-17-top), and
81.2 ps after ECO 1.

The clock-layer rule failed on release 1.0 with 47 trunk nets, each a short run of the
detailed router on M4 and M5 where another clock net or a supply via stood on the trunk's M6
track. ECO 1 joins those trunks again on M6 and M7 (eco-1-top), and the rule passes.

Each of the eleven fault cases was refused by its check in signoff-15 (``make own-faults``). The
rules report has no fault case of its own. It was seen to fail on route-5-top's routed top, with
408 M6 shapes over the tiles off their reserved tracks, and on release 1.0's top with its 47
clock nets (signoff-10). In signoff-9 the target that turns the report into a verdict read the
report's checksum stamp in its place, found no failing line and passed. That was mended before
signoff-10, where the target failed as it must (record of signoff-9).
