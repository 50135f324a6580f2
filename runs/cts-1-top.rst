First clock tree of the top
===========================

The top went from the RTL through placement, scan stitching and the clock tree on the routed
tile's views, in a build folder of its own, on four threads. The tiles' clock pins stayed on the
clock net during tree building. The tree builder reads each tile's clock tree path from the
tile's slow timing model (about 183 to 244 ps from the pin) and reached the tile pins that much
earlier than the top's registers::

  [INFO CTS-0901]  Latency 276.2 - 544.2 ps, skew 268.0 ps, largest slew at a register 37.9 ps, wire 158465 um
  [INFO CTS-0901]  Latency 244.2 - 260.4 ps, skew 16.2 ps, largest slew at a register 37.4 ps, wire 6076 um

The first line is ``core_clk``, whose earliest sinks are the tile pins and the clock gates, the
second ``ctl_clk``. A scratch run of the same tree on the placed top without scan gave the tile
pins 296 to 324 ps and a sample of the top's flops 493 to 573 ps (mean 522 ps), so the tiles'
flops land inside the top's spread. ``ctl_clk`` came 265 ps early. Eight buffers between its
port and its tree brought its flops to 508.9 ps against 521.7 ps for ``core_clk``.

The scan chains were stitched after global placement, four on ``core_clk`` (5,144 to 5,146
flops) and one on ``ctl_clk`` (2,028 flops), every top flop in one of them.

Repair then started from 23,498 failing endpoints and a worst slack of -1,887 ps::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1886.745 | -12086153.9 |  23498 | u_merge.g_tile\[7\].u_buffer.g_class\[1\].g_entry\[2\].u_gate.u_icg/SE

The flow times ``scan_en`` as a port, as the tile does, so that hold repair covers the scan
inputs. At the top that gives the setup of 22,600 scan enables and 8 tile pins, spread over the
whole block, half a cycle after the clock, which no buffer tree meets. ``scan_en`` changes only in
shift mode, whose 10 ns period times its setup at sign-off, and the functional mode holds it at 0.
The flow now leaves its setup untimed after the tree (``set_false_path -setup -from scan_en`` in
the top's post-tree script, not in the constraints) and keeps its hold.

Global routing then stopped before routing at pin access::

  [ERROR DRT-0073] No access point for PIN/scan_en. 6 pins have none. Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The six south pins stood on M7 tracks that the power grid fills with its M7 supply groups.

===============================  =============================  ==========================
Figure                           Before repair                  After repair
===============================  =============================  ==========================
Worst setup slack, slow (ps)     -1,886.7                       -189.3
Setup TNS, slow (ps)             -12,086,154                    -47,152.5
Worst hold slack, fast (ps)                                     -2.6
Hold buffers                                                    14,705 (limit reached)
===============================  =============================  ==========================

The tree step took 2 min 27 s. Not judged in this run: routing, the flat clock figures and the
shift mode.
