Top placement with head registers in the merge buffers
=======================================================

The top was synthesized and placed again on the same tile abstract after three changes of its
RTL: a head register for each class of every merge buffer and UR queue, flip-flops for
``hdr_out_valid_p`` and ``hdr_out_valid_np`` (set from the next output state and the port
ready of the cycle before), and flip-flops for the AXI4-Lite readies and valids. The run failed
its aim, and the head registers were taken out of the RTL again afterwards.

==============================  ======================  ======================
Figure (slow corner, placed)    Before (place 1 rerun)  Head registers
==============================  ======================  ======================
Worst setup slack (ps)          -209.5                  -232.9
Setup TNS (ps)                  -11,375.9               -28,921.1
Worst hold slack, fast (ps)     +14.8                   +14.8
Cells after synthesis           47,964                  51,882
Registers after synthesis       22,601                  22,606
Placed instances                                        72,254
==============================  ======================  ======================

Before the change the worst path ran from a buffer's read pointer through its entry select,
six repeaters along the spine and the round-robin winner select into ``u_merge.out_data``.
With the head in a register the entry select left that path, but the select of the head's own
input did not. The count of the class decides whether the head reloads from the ring or from
the tile port, and that one signal drives 166 multiplexers::

  u_merge.g_tile[6].u_buffer.count[5]$_DFF_P_ -> 20 buffers -> head_value[34] -232.89 (VIOLATED)
  u_merge.out_data[59]$_DFF_P_/D                                              -201.09 (VIOLATED)
  hdr_out_data[36] (output)                                                   -105.40 (VIOLATED)

The cause lies in the placement more than in the logic depth. The spine is 64 um high and the
merge holds 16,000 flip-flops, so the placer spreads each 166-bit register over the whole
length of the spine. The bits of one head register lie between x = 81 um and x = 524 um, and
those of ``u_merge.out_data`` between 83 um and 528 um, although the header-out ports sit on
the east edge at 570 um. Every signal that is shared by the bits of one bus, a multiplexer
select or a clock-gate enable, therefore crosses the spine in its cycle, and so does the path
from the output register to its port. Registering the data alone moves the wire from one path
to the next.

A fix has to keep each bus together or give every slice of it its own control. Two follow:
a placement region for the merge and the output register at the east end of the spine, so that
the spine wire lies only in the tile-to-buffer write of cycle 8, and control registers (counts,
winners, the head select) copied for each slice of the 166 bits, so that no select has to
travel farther than its slice.

The valid flip-flops and the AXI4-Lite flip-flops are kept. ``hdr_out_valid_*``,
``crd_*_return`` and ``hdr_out_ready_*`` no longer appear among the failing endpoints, and the
input register ``u_hdr_in.address``, which failed by 34 ps before, is not among the 200 worst.
The classifier was not changed in this run. The tile scan inputs (``u_tile3/scan_in[0]`` and
others) still fail by up to 171 ps in the function mode, because the tile's timing model keeps
its scan-input checks without the scan-enable condition that case analysis would use.

Not run: placement of the RTL as it now stands (without the head registers), the clock tree,
routing, and equivalence of the placed netlist. The bench passed every run with the head
registers, at an idle latency of 10 cycles and 850 M/s.
