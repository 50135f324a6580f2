Top placement with the tile choice registered one cycle early
==============================================================

The merge missed placed timing at the slow corner in every earlier run. Its worst path started
at a merge buffer's count and went through about 12 gates that found each buffer's request, ran
the round robin and chose the class. The winner then fanned out to all 166 bits of the nine
sources through about 16 buffers (about 600 ps) into ``u_merge.out_data``. Head registers moved
the fan-out to the head's own input select (place 2), and a placement region at the east end of
the spine packed the cells but kept the logic depth and the fan-out (-757.7 ps).

The merge now chooses among the tiles one cycle early. Each buffer gives the request of each
class as it will stand after the edge, including the header written from the tile port and the
pop of the same cycle, and the round robin registers a one-hot tile choice for each class with
two more bits: that a tile requests, and that the chosen tile goes before the UR queue. In the
next cycle the output register takes the chosen head through an AND-OR of that register. The UR
queue is written from the dispatch register, which the merge does not see, so it joins the
choice late from flip-flops (its counts and a registered permission of its non-posted head).
The buffers' read pointers are one-hot. The result is the same cycle by cycle as before, and
every bench run passed in the simulator (20 of 20), with an idle latency of 10 cycles, a UR
latency of 5 and 850 M/s.

The merge now meets. Its worst path runs from a buffer's one-hot read pointer through its fan-out
over the 166 bits and the head and tile selects, with no slack to spare::

  u_merge.g_tile[1].u_buffer.read_ptr[7]$_DFF_P_ -> 9 buffers -> u_merge.out_data[58]   +0.1 (MET)

The worst slack of the run lies in the register file on ``ctl_clk``. The write address goes from
the AXI4-Lite port through four repeaters and the address decode to the byte-lane clock gates,
which were placed far from the north pins in this run. The region run met ``ctl_clk`` with
+113.1 ps::

  axil_awaddr[6] -> u_regs.g_bar[10].g_lane[0].u_base_low.u_gate.u_icg/ENA        -197.1 (VIOLATED)
  u_tile7/scan_in[1] (rtr_tile)                                                     -140.5 (VIOLATED)
  scan_out[34] (output)                                                             -102.5 (VIOLATED)
  u_tile3/dsp_data[77] (rtr_tile)                                                    -21.1 (VIOLATED)

=============================  ======================  ========================
Figure (slow corner, placed)   Before (place 1 rerun)  Tile choice registered
=============================  ======================  ========================
Worst setup slack (ps)         -209.5                  -197.1 (``ctl_clk``)
Worst ``core_clk`` slack (ps)  -209.5 (merge)          -140.5 (tile scan input)
Worst merge slack (ps)         -209.5                  +0.1
Setup TNS (ps)                 -11,375.9               -44,586.7
Worst hold slack, fast (ps)    +14.8                   +14.3
Cells after synthesis          47,964                  49,329
Registers after synthesis      22,601                  22,743
Placed instances               not recorded            67,282
=============================  ======================  ========================

The total negative slack rose because at least 200 clock-gate enables of the register file fail by
up to 197 ps. The remaining ``core_clk`` failures are the tiles' scan inputs, whose timing model
keeps the scan-input checks without the scan-enable condition, the scan outputs, whose last
flip-flops the stitch leaves far from the south pins, and one dispatch bit into tile 3.

Next steps follow from these paths. The register file's write decode can be registered once
after the AXI4-Lite port, and the scan outputs need their chain ends near the pins. The read
pointer can be copied for each slice of the 166 bits to give the merge some margin.

Not run: the clock tree, routing, equivalence of the placed netlist and the four-state
simulation. The fast corner meets setup (+173.3 ps).
