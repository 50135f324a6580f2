Clean route and the first sign-off of its timing
================================================

With the link table moved one site and the M6 capacity cut at 0.15, the tile was run again from
the floorplan. Global routing ended without overflow on any layer, detailed routing closed with
no violation in its fourth round, and the final report, the manufacturability rules and the views
for the top were written from the routed database.

==================================  ============  ============  ============  ============
Figure                              Clock tree    Global route  Final (SPEF)  Sign-off
==================================  ============  ============  ============  ============
Worst setup slack, slow (ps)        +52.3         +46.8         +80.5         +90.7
Worst hold slack, fast (ps)         +14.8         +14.9         +8.6          +8.9
Flop clock insertion, slow (ps)     234.5-288.5   240.8-299.7   223.6-286.9   231 (mean)
Flop clock skew, slow / fast (ps)   54.0 / 28.3   59.0 / 31.3   63.3 / 32.2   61.6
Gcell overflow                                    0
Router violations                                               0
==================================  ============  ============  ============  ============

Insertion and skew count each flop's clock pin at the middle of its early and late arrival.

The first check of the manufacturability rules failed on 87 clock nets with 968 um of wire below
M5. Those nets feed clock gates (``ICGx1``), whose clock pins the router's clock layer range counts
as register clock pins, so they are leaf nets. The check was brought to the same definition: a net
lies above the leaf buffers when every load is a buffer or an inverter. Of those 33 nets, only pin
access (18.2 um in all, each piece within 1 um of a pin) lies below M5::

  PASS reserved_tracks       0  347 reserved M6 tracks; 0 signal and clock shapes on them (0 nets, ), 0 supply shapes
  PASS clock_layers          0  of 33 clock nets above the leaf buffers run 0.00 um on M1 to M4 away from pins ; pin access 18.23 um
  PASS padding               0  of 16555 padded cells lack a free site beside them

The sign-off run of timing and layout (``--only timing,layout``) passed placement, grid,
parasitics, electrical, slack, corners, routing, macros, power, ir, exceptions and constrained,
and failed two groups::

  fail slew/func/TT: 101.97 ps (at most 60), u_enqueue.free[1][67]$_SDFF_PP1_/CLK; 52 of 6468 pins over
  fail driver/func: core_clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver; ...
  fail load/func: scan_out[0], scan_out[1], scan_out[2] and 170 more: no [[timing.port]] gives load_ff (the SDC has 2)
  fail input_delay/shift: core_rst_n, dsp_class, dsp_data[0] and 183 more: no [[timing.port]] gives input_ns ...

The slow clock edges came from the memories. Each memory clock pin is 25 fF, and joining a
register file's two pins to the nearest leaf net (``clknet_leaf_76_core_clk``, 20 flops) raised
that net's load to 69 fF and its slew to 144 ps at the slow corner. The flops on the six leaf nets
that carried memories also made the 63 ps of skew. Each memory now gets its own buffer of the
leaf buffer's size, fed from the leaf buffer's parent net and placed beside it.

The ``sdc`` failures are not the layout's. The sign-off configuration gives no driver and load
for the tile's ports and no port budgets for the shift mode, while the constraints set
``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R`` on ``core_clk``, 2 fF and 5 ns in that mode.

Not checked: drc, lvs and the function checks, which ``--only timing,layout`` leaves out.
