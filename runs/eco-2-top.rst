ECO 2 of the top: FUNC_ENABLE
=============================

``make final-top-eco2`` on eight threads, on ECO 1's routed top of release 1.1 in the working
build, whose ``final.def`` has the MD5 sum of signoff-12's (925892bf). The patch is
``eco/eco2/patch.tcl`` and the route ``eco/eco2/route.tcl`` (``eco/eco2/README.rst``).

Patch
-----

The patch is made at named pins of the routed netlist, as the plan's section "Release 1.2:
function enables (ECO 2)" asks. No cone of the resynthesized netlist is copied, and no cell of
the start is removed, resized or moved.

=====================================  =============================================================
Pins                                   Change
=====================================  =============================================================
``u_classify.pf_hit_a[11:0]/D``        AND with MSE of the BAR's PF
``u_classify.vf_in_range_a[11:0]/D``   AND with VF MSE of the BAR's PF
VF_COUNT flops' QN, 44 bits            the branches that reach only ``vf_count_a`` and the ID test
                                       into ``id_hit_a`` move to an OR (or AND) with VF Enable,
                                       at 80 points on the count nets and the inverters after them
``u_regs.axil_rdata[2:0]/D``           OR with FUNC_ENABLE of the PF that the read address selects
``u_regs.axil_rdata[24]/D``            OR with the INFO address (revision 1)
``u_regs.axil_rresp[1]/D``             AND with no FUNC_ENABLE address
``u_regs.axil_bresp[1]/D``             AND with no write to a FUNC_ENABLE address
``scan_output_driver_36/A``            the twelve new flops, at the end of chain 36
=====================================  =============================================================

The field's write decode is built from the write channel's ports, its holding registers
(``aw_held``, ``aw_word``, ``w_held``, ``w_data``, ``w_strobe``) and ready flops, and the reset
register ``ctl_rst_q``. Each new clock gate hangs on the ``ctl_clk`` leaf of its PF's VF_COUNT
field, and the flops take ``scan_en`` from that field's flops.

Cells added, by kind, from the patch log and ``cells.tsv``:

====================  =====  ===========================================================
Kind                  Cells  Use
====================  =====  ===========================================================
SDFH (scan flop)      12     FUNC_ENABLE, three bits of each PF (10 x1, 2 x2 after the repair)
ICG                   4      one clock gate for each PF's field
AND2                  72     24 stage-A hits, 44 VF count points, 4 write decode and responses
OR2                   41     36 VF count points, 3 for the field's reset value, 2 for INFO
INV                   42     address literals and the flops' true values
AND4                  18     address decode of both write sources and the read
AO21, AO22            20     write enables, channel selects, read data
OR3, OR4, NAND2       9      read data, responses, INFO address
BUF                   71     47 taps of existing nets beside their drivers, 24 from the repair
total                 289
====================  =====  ===========================================================

The sign-off command's frozen check counts 289 cells added, none removed, resized or moved, and
448 nets rerouted, and passes 10 of 10 items: placement, clock tree (16 changes, all of them
FUNC_ENABLE's flops and clock gates), pins, pin order, outline and the layers M8, M9, V7 and V8
(eco-2-record). The plan expected 12 flops, up to 4 clock gates and about a hundred
gates. The VF count alone takes 80 gates, because the count bits reach classify A through
inverters that the read data shares, and each such branch is gated where it splits.

Equivalence
-----------

The sign-off command's equivalence check compares the layout with ``files.synth``, the
resynthesized netlist of release 1.2's RTL. The first trial failed on 17 registers, the read
and write responses and the twelve new flops: the address literals of the decode had the
opposite sense. After that fix the check passed (6 of 6 items), and the rtl check against the
patched RTL passed too (eco2-try1, on the layout before the repair's setup margin).

Placement and route
-------------------

Each existing net that the patch reads (the ports, the holding and ready registers,
``ctl_rst_q`` and ``scan_en``) is tapped by a new buffer beside its driver, so that the net
gains one short branch and keeps its slew. Each new cell starts at the middle of the pins that
it joins, or at the register, driver or loads that it serves, and is legalized into free sites
with every other cell locked and a free site kept on either side of it for the padding rule.
317 fill cells stood where the new cells went; the other 166,879 went back with their own
names. The new nets were then repaired alone, with every other cell and net untouchable, which
added 24 buffers and sized the new gates.

The first route, with every other net held as special wiring, met two problems. Held M2 wiring
shut in 9 to 10 new cells' pins in the first round, and 40 to 60 violations of the routed nets
remained where the write decode sat in the rows just below the upper tiles, at y = 172 to
174 um, where the tiles' pins face the spine. Closing the sites of the cells involved round by
round did not converge in eight rounds. Two changes were made:

- a band of 4 um along each tile's edge that faces the spine is closed to the new cells;
- a net that only gained pins keeps its wiring and the router joins the new pins to it
  (48 nets, among them the ports, ``ctl_rst_q`` and the four ``ctl_clk`` leaves), and only
  the 111 nets that lost a pin are routed anew.

The build then closed the sites of shut-in cells and of cells beside violations over seven
rounds (19, 11, 6 and 2 violations in rounds 2, 4, 5 and 6; 57 sites closed in all) and routed
in the eighth with no violation of the routed nets or new cells::

  ECO: 289 cells in all: AND2 72 AND4 18 AO21 6 AO22 14 BUF 71 ICG 4 INV 42 NAND2 1 OR2 41 OR3 4 OR4 4 SDFH 12
  ECO: 448 nets to route, 111 of them with their wiring taken out, 48 joined to their wiring
  ECO: 69375 nets held as special wiring, 448 to route
  ECO: 0 routing violations of the routed nets and new cells
  ECO: no wiring faults and no routing violations

The database read back from the spliced DEF had no wiring fault and no ``check_drc`` violation.
The rounds allow twenty. Earlier builds were not kept:

- without the padding, 67 cells failed the padding rule;
- without the repair, setup missed by up to 368 ps on the write decode, whose x1 gates drove
  long wires;
- without the taps, the sign-off command's slew check failed on 23 pins at SS, the worst
  0.64 ns on ``ctl_rst_q``'s output, which the repair could not buffer (a first try of
  eco-2-record);
- with the taps but closed sites of two microns, 12 rounds were not enough.

New paths
---------

FUNC_ENABLE's flops launch into ``core_clk`` at the stage-A registers. On the routed database
with the flow's extraction (``new_paths.rpt``):

=========================  ===========  ==================================
Path                       Slack        Endpoint
=========================  ===========  ==================================
to core_clk, setup, SS     +210.5 ps    ``u_classify.id_hit_a``
to core_clk, hold, FF      +58.0 ps     ``u_classify.vf_in_range_a[3]``
to ctl_clk, hold, FF       +41.6 ps     ``u_regs.g_pf[3].u_enable.value[0]/SI``
=========================  ===========  ==================================

The hold into ``core_clk`` stays above the +33.7 ps that set the clock pin skew budget's lead in
release 1.1 (DR-18), and above the +34.2 ps that sets it now. The AND gates on the
``vf_in_range_a`` paths made them the worst ``ctl_clk`` to ``core_clk`` setup at SS (+56.8 ps
with the flow's extraction). Before the repair's setup margin of 80 ps took them to faster
cells, that slack was +50.6 ps. The lag that the SoC may put between the clock pins is now
56 ps, against 63 ps in release 1.1, and the lead 34 ps (``check-clock-pin-skew`` with both
extractions).

Before and after
----------------

Release 1.1's figures are those of signoff-12 and its own checks. Release 1.2's sign-off
figures come from eco-2-record, its power from eco-2-power, and its drop and the own checks'
figures from the release run signoff-15. Its ECO 2 ``final.v`` has the MD5 sum of the netlist
that eco-2-record and eco-2-power judged (ba1d4279), and its ``final.def`` that of eco-2-power's
(66c21f7c). The supply connections that 22d94f6 adds change the DEF, not the netlist.

===========================================  =========================  =========================
Figure                                       1.1 (ECO 1)                1.2 (ECO 2)
===========================================  =========================  =========================
Setup func SS / TT / FF                      +74.7 / +269.5 / +333.8    +70.4 / +268.1 / +333.6
Hold func FF / TT / SS                       +17.9 / +31.8 / +46.1      +17.9 / +31.8 / +46.4
Setup shift SS                               +2,768.6                   +2,766.4
Flat func: setup SS, hold SS, hold FF        +34.2, +24.2, +13.2        +34.2, +24.1, +13.2
Block clock SS: insertion, skew              589.0, 81.2                589.0, 80.6
Block clock FF: insertion, skew              339.7, 54.8                339.7, 54.8
``ctl_clk`` sinks                            2,028                      2,040
Clock pin skew: lag, lead (budget)           63, 33                     56, 34
Drop, worst rail                             0.39% (2.76 mV)            0.39% (2.76 mV)
Rule counts (four rules)                     0, 0, 0, 0                 0, 0, 0, 0
Placed cells, top                            67,255                     67,544
Logic cells, top (sign-off count)            49,853                     48,650
Cell area, top                               13,253.6 um2               13,281.4 um2
Wire length, top                             1,224,160 um               1,231,607 um
Power, typical, on the workload              410.5 mW                   410.5 mW
===========================================  =========================  =========================

Slacks are in ps. The logic cell count is the sign-off command's count of the synthesized
netlist, which for release 1.2 is the resynthesized RTL, not the layout.

