Flat hold at SS after ECO 1
===========================

The flat timing check gave a worst hold slack of +34.1 ps at SS on the routed top of release
1.0 and +24.2 ps on the top of ECO 1. This run traces that change. ``make hold-trace``
linked each top with the routed tile, as ``check-flat-func`` does, on three threads:

=========================  ===================================  =========================
Top                        Database                             Constraints
=========================  ===================================  =========================
release 1.0                ``build/flow/rtr_top/final``         ``constraints/``
ECO 1                      ``build/flow/rtr_top_eco1/final``    ``eco/constraints/``
=========================  ===================================  =========================

The commands, the first with the 1.0 top and its constraints and the second with
ECO 1's::

  make hold-trace NUM_CORES=3 CHECK_TOP_FINAL=build/flow/rtr_top/final CHECK_TOP_CONSTRAINTS=constraints \
    TRACE='u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/SI' \
    NETS='_024106_ clknet_1_0__f__024106_ clknet_leaf_13_core_clk clknet_3_1__f_core_clk'
  make hold-trace NUM_CORES=3 CHECK_TOP_FINAL=build/flow/rtr_top_eco1/final TRACE=... NETS=...
  tclsh scripts/net_wire.tcl build/flow/rtr_top/final.def $(cat build/flow/rtr_top_eco1/rerouted.nets)
  tclsh scripts/net_wire.tcl build/flow/rtr_top_eco1/final.def $(cat build/flow/rtr_top_eco1/rerouted.nets)

The two func constraint files are identical. Both runs took the tile from
``build/flow/rtr_tile/final`` and were given the endpoint below in ``TRACE`` and the clock
nets of its capture path in ``NETS``. ``check-flat-func`` was run again on both tops with
the shared reader and gave the released figures (setup +34.2 ps at SS and +294.6 ps at FF, hold
+34.1 ps and +24.2 ps at SS, +13.2 ps at FF on both).

The path
--------

The worst hold endpoint at SS is the same on both tops, and no other endpoint among the 20
worst moved. The rest are scan paths inside the tiles from +40.9 ps, equal on both::

  release 1.0  +34.1  u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/SI  <-  scan_in[33]
  ECO 1        +24.2  u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/SI  <-  scan_in[33]

The path runs from the port ``scan_in[33]`` through ``scan_input_buffer_33`` and
``load_slew16204`` to the scan input of a merge buffer flop of tile 7. The func constraints
give the scan inputs a minimum delay of 0 from the mean clock arrival, which the constraints
take from one reference register. On both tops that register is
``u_tile0/u_dequeue.g_queue[164].head_value[0]$_DFF_P_``, so the launch clock path is its
clock path through the top's tree, the delay stage of tile 0 and the tile's own tree. Data
arrival is 637.1 ps on both tops.

Launch and capture
------------------

The launch clock path is unchanged. The capture clock arrives 9.9 ps later at SS, and all of
the change lies behind the clock gate of the merge entry
(``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].u_gate.u_icg``), on its gated clock
``_024106_``. That net is one of the 47 trunks that ECO 1 rerouted. It runs from the gate's
``GCLK`` (x = 363.5 um) west to ``clkbuf_1_0__f__024106_`` (x = 288.1 um), which drives this
flop's leaf buffer, and east to ``clkbuf_1_1__f__024106_`` (x = 431.0 um). The wire delay to
the western buffer grew by 6.8 ps, and the slower edge at its input (69.1 to 84.9 ps) added
3.6 ps to the buffer. The gate itself became 0.7 ps faster, and the tree above it moved by at
most 0.2 ps.

Launch clock path and data at SS (delays of input pins are wire delays):

=========================================================================  =========  ===========  ===========  =============  ======
Pin                                                                        Delay 1.0  Delay ECO 1  Arrival 1.0  Arrival ECO 1  Change
=========================================================================  =========  ===========  ===========  =============  ======
``core_clk``                                                               11.0       11.0         11.0         11.0           +0.0
``core_clk_entry/A``                                                       0.1        0.1          11.1         11.1           +0.0
``core_clk_entry/Y``                                                       29.4       29.4         40.5         40.5           +0.0
``clkbuf_0_core_clk/A``                                                    0.2        0.2          40.7         40.7           +0.0
``clkbuf_0_core_clk/Y``                                                    24.1       24.1         64.7         64.7           +0.0
``clkbuf_1_0_0_core_clk/A``                                                15.7       15.7         80.5         80.5           +0.0
``clkbuf_1_0_0_core_clk/Y``                                                46.0       46.0         126.4        126.4          +0.0
``clkbuf_2_0_0_core_clk/A``                                                13.0       13.0         139.4        139.4          +0.0
``clkbuf_2_0_0_core_clk/Y``                                                36.8       36.8         176.2        176.2          +0.0
``clkbuf_3_0__f_core_clk/A``                                               5.7        5.7          181.9        181.9          +0.0
``clkbuf_3_0__f_core_clk/Y``                                               37.9       37.9         219.8        219.8          +0.0
``clkbuf_leaf_1_core_clk/A``                                               7.8        7.8          227.7        227.7          +0.0
``clkbuf_leaf_1_core_clk/Y``                                               32.6       32.6         260.3        260.3          +0.0
``u_tile0_clock_delay_0/A``                                                2.0        2.0          262.3        262.3          +0.0
``u_tile0_clock_delay_0/Y``                                                24.4       24.4         286.8        286.8          +0.0
``u_tile0/clkbuf_0_core_clk/A``                                            4.9        4.9          291.6        291.6          +0.0
``u_tile0/clkbuf_0_core_clk/Y``                                            32.3       32.3         324.0        324.0          +0.0
``u_tile0/clkbuf_2_0__f_core_clk/A``                                       6.2        6.2          330.1        330.1          +0.0
``u_tile0/clkbuf_2_0__f_core_clk/Y``                                       36.3       36.3         366.5        366.4          -0.1
``u_tile0/clkbuf_3_2__f_core_clk/A``                                       2.6        2.6          369.1        369.0          -0.1
``u_tile0/clkbuf_3_2__f_core_clk/Y``                                       36.6       36.6         405.6        405.6          +0.0
``u_tile0/clkbuf_leaf_9_core_clk/A``                                       3.8        3.8          409.5        409.5          +0.0
``u_tile0/clkbuf_leaf_9_core_clk/Y``                                       38.6       38.6         448.1        448.1          +0.0
``u_tile0/u_dequeue.g_queue[164].u_head_gate.u_icg/CLK``                   2.0        2.0          450.1        450.1          +0.0
``u_tile0/u_dequeue.g_queue[164].u_head_gate.u_icg/GCLK``                  27.9       27.9         478.0        478.0          +0.0
``u_tile0/u_dequeue.g_queue[164].head_value[0]$_DFF_P_/CLK``               0.1        0.1          478.1        478.1          +0.0
``input external delay``                                                   0.0        0.0          478.1        478.1          +0.0
``scan_in[33]``                                                            14.3       14.3         492.4        492.4          +0.0
``scan_input_buffer_33/A``                                                 0.1        0.1          492.5        492.5          +0.0
``scan_input_buffer_33/Y``                                                 44.7       44.7         537.2        537.2          +0.0
``load_slew16204/A``                                                       20.9       20.9         558.2        558.2          +0.0
``load_slew16204/Y``                                                       62.4       62.4         620.6        620.6          +0.0
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/SI``  16.5       16.5         637.1        637.1          +0.0
=========================================================================  =========  ===========  ===========  =============  ======

Capture clock path at SS:

==========================================================================  =========  ===========  ===========  =============  ======
Pin                                                                         Delay 1.0  Delay ECO 1  Arrival 1.0  Arrival ECO 1  Change
==========================================================================  =========  ===========  ===========  =============  ======
``core_clk``                                                                13.4       13.4         13.4         13.4           +0.0
``core_clk_entry/A``                                                        0.2        0.2          13.6         13.6           +0.0
``core_clk_entry/Y``                                                        33.6       33.6         47.2         47.2           +0.0
``clkbuf_0_core_clk/A``                                                     0.3        0.3          47.4         47.4           +0.0
``clkbuf_0_core_clk/Y``                                                     26.8       26.8         74.3         74.3           +0.0
``clkbuf_1_0_0_core_clk/A``                                                 18.4       18.4         92.7         92.7           +0.0
``clkbuf_1_0_0_core_clk/Y``                                                 51.9       51.9         144.6        144.6          +0.0
``clkbuf_2_1_0_core_clk/A``                                                 9.6        9.6          154.2        154.2          +0.0
``clkbuf_2_1_0_core_clk/Y``                                                 42.9       42.9         197.0        197.1          +0.1
``clkbuf_3_1__f_core_clk/A``                                                3.0        3.0          200.0        200.1          +0.1
``clkbuf_3_1__f_core_clk/Y``                                                48.6       48.7         248.6        248.8          +0.2
``clkbuf_4_2_0_core_clk/A``                                                 10.8       10.8         259.5        259.6          +0.1
``clkbuf_4_2_0_core_clk/Y``                                                 42.0       42.0         301.5        301.6          +0.1
``clkbuf_5_2_0_core_clk/A``                                                 1.3        1.3          302.9        303.0          +0.1
``clkbuf_5_2_0_core_clk/Y``                                                 34.0       34.0         336.8        337.0          +0.2
``clkbuf_6_3__f_core_clk/A``                                                2.9        2.9          339.7        339.9          +0.2
``clkbuf_6_3__f_core_clk/Y``                                                36.1       36.1         375.9        376.0          +0.1
``clkbuf_leaf_13_core_clk/A``                                               3.4        3.4          379.3        379.4          +0.1
``clkbuf_leaf_13_core_clk/Y``                                               42.1       42.1         421.4        421.5          +0.1
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].u_gate.u_icg/CLK``       2.1        2.1          423.5        423.6          +0.1
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].u_gate.u_icg/GCLK``      32.1       31.4         455.6        455.0          -0.6
``clkbuf_1_0__f__024106_/A``                                                13.6       20.4         469.2        475.4          +6.2
``clkbuf_1_0__f__024106_/Y``                                                61.5       65.1         530.7        540.5          +9.8
``clkbuf_leaf_2__024106_/A``                                                11.3       11.3         541.9        551.8          +9.9
``clkbuf_leaf_2__024106_/Y``                                                48.7       48.7         590.6        600.5          +9.9
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/CLK``  1.6        1.6          592.2        602.1          +9.9
==========================================================================  =========  ===========  ===========  =============  ======

The required time rose from 603.0 to 612.9 ps with the same 8 ps of uncertainty and 2.8 ps of
library hold time.

Why the trunk is slower
-----------------------

The load is unchanged, with the same two buffer inputs and 3.11 to 4.35 fF of pin
capacitance. The wire is longer and more resistive. ECO 1 closed one site on this net, 0.214 um of M5 at
x = 295.6 um, y = 174.7 to 175.0 um, under M6 wires of four other clock nets. The net was then
routed anew rather than joined, since only 0.4% of its wire of release 1.0 is still in the
ECO's DEF. The new route keeps the M6 length but changes M6 tracks through many short M7 jogs,
and west of x = 301 um it detours about 3 um south of its old track around the closed site.

=========================================  =================  =================
Net ``_024106_``                            Release 1.0        ECO 1
=========================================  =================  =================
Wire on M6                                 142.90 um          142.96 um
Wire on M7                                 4.10 um            16.38 um
Wire on M1 to M5                           1.09 um            0.65 um
Total wire                                 148.08 um          160.00 um
M6 to M7 vias                              18                 54
Extracted capacitance, ground              12.4 fF            14.3 fF
Extracted capacitance, coupling            21.7 fF            23.5 fF
Extracted capacitance, total               34.08 fF           37.79 fF
Sum of extracted resistances               2,146 ohm          2,577 ohm
=========================================  =================  =================

The wire figures come from ``net_wire.tcl`` on each top's ``final.def``, and the extracted
ones from the net's entry in ``final.slow.spef`` (the slow and fast SPEF files of each top are
identical). The timer reports 37.79 fF of wire capacitance, the SPEF total, so coupling is
counted as capacitance to ground. About half the added 3.7 fF is coupling. With the
platform's estimation values for vias and wire, the 36 added M6 to M7 vias would account
for about 295 ohm and the 12.3 um of added M7 for about 154 ohm, close to the 431 ohm
extracted. The added delay therefore comes from the resistance of the jogs' vias and M7 wire
and from the added capacitance. No wire of the net moved below M6, and its load did not
change.

The fast corner
---------------

The same path loses 8.0 ps at FF, from +36.3 ps to +28.3 ps, with the launch path and data
arrival (371.5 ps) unchanged. Above the gate the capture path moved by at most 0.1 ps:

==========================================================================  =========  ===========  ===========  =============  ======
Pin                                                                         Delay 1.0  Delay ECO 1  Arrival 1.0  Arrival ECO 1  Change
==========================================================================  =========  ===========  ===========  =============  ======
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].u_gate.u_icg/CLK``       2.5        2.5          235.2        235.2          +0.0
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].u_gate.u_icg/GCLK``      14.6       13.7         249.8        249.0          -0.8
``clkbuf_1_0__f__024106_/A``                                                13.7       20.4         263.5        269.4          +5.9
``clkbuf_1_0__f__024106_/Y``                                                27.6       29.7         291.1        299.1          +8.0
``clkbuf_leaf_2__024106_/A``                                                11.0       11.0         302.2        310.1          +7.9
``clkbuf_leaf_2__024106_/Y``                                                23.3       23.3         325.4        333.4          +8.0
``u_merge.g_tile[7].u_buffer.g_class[0].g_entry[4].value[33]$_DFF_P_/CLK``  1.7        1.7          327.1        335.1          +8.0
==========================================================================  =========  ===========  ===========  =============  ======

The worst hold at FF is +13.2 ps on both tops, set on both by scan paths inside every tile
(``u_tileN/u_pick.g_queue[133].occ_value[5]$_DFF_P_/SI`` from
``g_queue[139].occ_value[8]``). The 20 worst FF endpoints are the same on both tops. The
traced path stays 15.1 ps above that worst, so ECO 1 does not set the FF hold.

A second pair of runs with ``COUNT=3000`` listed the 3,000 worst hold endpoints of each top,
down to +54.8 ps at SS and +18.3 ps at FF, and the lists were compared by endpoint. At FF no
endpoint moved by more than 0.5 ps. At SS seven moved, all of them merge buffer flops of tile
7. Besides the traced endpoint, ``g_class[1].g_entry[3].value[146]`` lost 4.6 ps (to
+45.5 ps) and two others lost 0.6 and 0.8 ps. Three entered the list at +50.2 to +53.5 ps from
above +54.8 ps.

Shift mode
----------

The same two runs with ``TRACE_MODE=shift`` and each top's shift constraints found the same
worst path at SS, with the same reference register and the same slacks: +34.1 and +24.2 ps at
SS, +36.3 and +28.3 ps at FF. The flop is the first of scan chain 33 in the top's chain list, so in
this mode the lost margin is a margin of the shift itself. The worst shift hold at FF is +13.2 ps on both
tops.

Failures and open points
------------------------

``make hold-trace`` was seen to fail on a top without its fast SPEF (``missing input
.../final.fast.spef: flat timing needs the routed top and tile``), and ``net_wire.tcl`` on a
missing DEF and on a net that the DEF does not hold. The fault case of the flat timing check
(``flat_slow_tile``) still fails its slow tile with the shared reader.

- The endpoints outside the 3,000 worst at each corner were not compared, so the loss of the
  three entrants and of FF paths above +18.3 ps behind other rerouted trunks is not known.
- The capture paths of the other moved endpoints were not traced to their trunks.
- Why the router rebuilt the whole of ``_024106_`` in the first round is not known, and the
  record of ECO 1 (section "Fix") names only the four trunks of the second round as routed
  anew. Among the 47 nets, only these five keep less than 2% of their wire of release 1.0,
  while 28 keep at least 90%. This was read from a comparison of the wire segments of both
  DEFs that is not kept.
- The per-layer resistances quoted above are the flow's estimation values, not the
  extractor's.
