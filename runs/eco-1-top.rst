ECO 1 of the top: clock trunks off M1 to M5
===========================================

``make final-top-eco1`` on eight threads, on the top of release 1.0 rebuilt from a clean build
folder. The rebuilt ``final.def``, ``final.v`` and extraction of the top have the same MD5 sums
as signoff-10's, so the ECO starts from the released layout.

Sites
-----

On the released top, 47 of the 539 clock nets above the leaf buffers had 30.39 um of wire on
M4 and M5 more than a micron from their pins, in 52 sites of 0.01 to 3.70 um. Each site is a
short piece on M5, or on M4 and M5, between two stretches of the trunk on M6. The objects on M6 within 0.1 um of each site sort them into two groups
(``build/flow/rtr_top_eco1/sites.tsv``):

============================================================  =====  ====  ========
Cause                                                         Sites  Nets  Wire
============================================================  =====  ====  ========
other clock nets' M6 wires and vias on the trunk's tracks,     46     41    27.80 um
in the middle of the spine, where the gated branches of
``u_merge`` and the upper tree levels run side by side
a supply wire or an M7 supply group's via on the M6 track      6      6     2.59 um
============================================================  =====  ====  ========

No north port wire stands within 0.1 um of a site on this layout. The record of route-13-top
named one (``axil_wdata[1]``) on an earlier layout, and at 0.2 um ``axil_rready`` and
``axil_rdata[28]`` still show beside two sites.

Fix
---

Both groups are fixed on the trunk itself, which leaves every other net, the supply grid and its
drop as they were. Moving a signal's landing would reroute a net that does not dip, and moving a
supply group's vias would change the grid. Each site's wire and vias are cut out of the trunk in
the DEF, every other net is held as special wiring in a scratch session, M2 to M5 are closed
0.1 um around the sites, the trunks are held to M6 and M7, and the router joins the cut ends.
Their new wiring goes back into the released DEF, and the database read from it is checked whole
for opens (0 faults) and spacing (0 violations)::

  ECO: 47 of 539 trunk nets dip below M6
  cut 400 pieces of wire and vias out of 47 trunks
  ECO: 49 sites closed, 3 over pins left open
  ECO: 47 trunks joined, 4 of them with 4 new sites below M6
  ECO: 4 of 539 trunk nets dip below M6
  ECO: 8 sites closed, 0 over pins left open
  ECO: 4 trunks joined, 0 of them with 0 new sites below M6
  ECO: 0 of 539 trunk nets dip below M6
  ECO: no wiring faults and no routing violations

Four trunks dipped again beside their closed sites, three of them in the supply group
(``_024150_``, ``clknet_1_0__f__024181_``, ``clknet_1_1__f__024164_``) and
``clknet_1_0__f__024134_``. The second round routes these four anew on M6 and M7, with all their
sites closed by 0.5 um, and none dips. The 47 nets grew by 63.4 um in all, most by less than
a micron, and ``_024106_`` by 11.9 um and ``_024172_`` by 9.7 um.

Two earlier tries on the same start were not kept:

- All 47 trunks routed anew in one round, with 0.5 um around each site: no dip was left after
  two rounds, but the nets grew by 147 um, the loads of some gated branches came in another
  order, and the merge flops of tiles 6 and 7 came 27 to 34 ps later. The block's insertion at
  SS rose to 609.3 ps, over its 600 ps limit.
- The same without the trunks held to M6 and M7: 18 trunks dipped again after the first round.

``[frozen]`` in ``signoff/rtr_top_eco1.toml`` holds logic, netlist, placement, base layers,
clock tree, pins, pin order and outline, and the layers M8, M9, V7 and V8. M1 cannot be held:
five of the trunks have new V1 pads at their pins. The frozen check's figures:

==============  ======
Figure          ECO 1
==============  ======
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   47
==============  ======

Before and after
----------------

The sign-off figures are the sign-off command's timing group (``--only timing,frozen``) on the
ECO's layout, with the ECO's constraints, whose shift mode times ``scan_en``; the rest are the
project's own checks. The drop comes from the release run of 1.1, signoff-12, whose sign-off
of the ECO's level gave the same timing figures.

=========================================  ===============================  ===============================
Figure                                     Release 1.0 (signoff-10-top)     ECO 1
=========================================  ===============================  ===============================
Clock-layer rule                           47 nets, 30.39 um                0
Padding, M6 over the tiles, reserved M7    0, 0, 0                          0, 0, 0
Setup, func, SS / TT / FF                  +74.7 / +267.8 / +333.0 ps       +74.7 / +269.5 / +333.8 ps
Setup, shift, SS                           +3,924.8 ps                      +2,768.6 ps (``scan_en``)
Hold, FF / TT / SS                         +17.9 / +31.8 / +46.6 ps         +17.9 / +31.8 / +46.1 ps
Flat timing, func, SS setup / SS hold /    +34.2 / +34.1 / +13.2 ps         +34.2 / +24.2 / +13.2 ps
FF hold
Block clock, SS: insertion / skew          587.5 / 79.7 ps                  589.0 / 81.2 ps
Block clock, FF: insertion / skew          337.5 / 55.4 ps                  339.7 / 54.8 ps
Mean register arrival, core_clk, SS        550.6 ps                         551.2 ps
Scan chains                                37 pass                          37 pass
Static drop, worst rail                    0.39% (2.76 mV)                  0.39% (2.76 mV), signoff-12-top
=========================================  ===============================  ===============================

The shift setup of the ECO is that of ``scan_en``, which its shift constraints time as an input
(run clocks-1-top); the shift paths behind it keep their slack. The flat hold at SS lost 9.9 ps
and stays positive; that path was not traced.

The other sign-off checks ran on the ECO's level in signoff-12 and passed. The
objects over each site were read from the layout, not traced through the router's choices, so
the grouping names what stands beside a dip, not why the router chose it.
