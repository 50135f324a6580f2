Top placement with a head register in every merge buffer
========================================================

Place 4 chose the tile one cycle early and met the merge by +0.1 ps, but a
second placement of the same RTL (the region run) missed it by 256 ps. The
path started at a buffer's one-hot read pointer near its tile, which fanned out
over the 166 bits of its six entries, and the selected head then crossed about
450 um of the spine before the registered one-hot AND-OR::

  u_merge.g_tile[7].u_buffer.read_ptr[11] -> 11 buffers (735 ps) -> AND-OR -> u_merge.out_data[34]   -256.0 (VIOLATED)

Each buffer is written from its tile's pins and is placed beside that tile,
while the output register bit lay elsewhere on the spine (``out_data[34]`` at
x = 224.1 um), so the entry select and the spine wire shared one cycle. The
tile choice itself also failed in that run (``u_merge.select_p[7]``,
-30.6 ps).

Every tile buffer and UR queue now holds the head of each class in a register,
loaded at the edge at which the tile choice is registered. It takes the header
from the tile port when the buffer is empty after the pop of that cycle, the
entry behind the popped head otherwise, and keeps its value when there is no
pop. The pop only enables the register's clock gate, and the data select
depends on the count alone, so the late pop does not fan out over 166 bits. The
output cycle is now the head register, the spine wire, the AND-OR and the
output register. The decision logic is unchanged. All 20 bench runs passed in
Verilator (12 top, 8 tile), with an idle latency of 10 cycles and 850 M/s.

The merge now has no failing endpoint. Of the 200 worst ``core_clk`` endpoints
only two belong to the merge, both head loads from an entry of tile 3, and no
output register bit is among them, so every ``u_merge.out_data`` input has more
than +70.3 ps::

  u_merge.g_tile[3].u_buffer.g_head[0].value[32]$_DFF_P_/D   1091.91 1022.84   69.07 (MET)

The spine wire did not go away. The output register is not held at the east
end, and the placer puts its bits near the western heads (``out_data[56]`` at
x = 61.5 um of a 570 um block, and at 77.4 um in the region run), so the wire
lies between the output register and the east pins, against the 590 ps output
budget. Header out failed in the region run as well (10 bits, worst
-117.2 ps), and now fails on 16 bits::

  u_merge.out_data[56] -> 11 buffers (620 ps) -> hdr_out_data[56]   -168.2 (VIOLATED)

The other ``core_clk`` failures are header-in bits into ``u_hdr_in.address``
and ``u_hdr_in.data`` (61 endpoints, worst -165.8 ps), which met in the region
run, while the classifier's stage A failures of that run (66 endpoints) are
gone. The worst slack of the run is on ``ctl_clk`` at the register file's read
data (``u_regs.axil_rdata[4]``, -224.1 ps), which met in the region run.

=============================  ================  ===================
Figure (slow corner, placed)   Before (region)   Head registers
=============================  ================  ===================
Worst setup slack (ps)         -256.0            -224.1 (``ctl_clk``)
Worst ``core_clk`` slack (ps)  -256.0 (merge)    -168.2 (header out)
Worst merge slack (ps)         -256.0            +69.1
``core_clk`` failing ends      126 (50 merge)    77 (0 merge)
``core_clk`` TNS (ps)          -7,384.4          -4,006.6
Setup TNS (ps)                 -7,384.4          -35,169.1
Worst hold slack, fast (ps)    +14.0             +12.3
Fast corner setup (ps)         +177.5            +158.4
Cells after synthesis          49,867            56,360
Registers after synthesis      22,743            25,717
Synthesized area (um2)         9,762.9           11,112.2
Placed area (um2)              130,937 (81%)     132,614 (82%)
Placed components              69,013            77,314
=============================  ================  ===================

The head registers add 2,974 flip-flops (16 x 166 for the tiles and 2 x 159
for the UR queues) and their selects, about 14% of the top's own cell area.
The entries are kept as they are, so a head is a copy of the entry at the read
pointer.

The output register must be held near the header-out pins, for example by a
placement region or by sizing the spine repeaters, before the merge can be
said to close. Moving the wire again into the cycle before would need one more
register on header out and an idle latency of 11.

Not run: the clock tree, routing, equivalence of the placed netlist, the
four-state simulation and the bench in the simulator (only Verilator ran it).
The region run is the place 4 RTL under the flow settings of that time, and
the start RTL was not placed again under the present settings, so part of the
change in the unrelated header-in and ``ctl_clk`` paths can come from the
settings or from the placement itself rather than from this change.


The change was taken out again. It raised the top's synthesized cells from 49,867 to 56,360,
above the 54,000 that the size check allows for a planned 36,000, and the worst slack of the
block did not improve. The RTL stays at place 4.
