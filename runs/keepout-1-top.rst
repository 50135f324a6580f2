Process-monitor keep-out in the top's abstract
==============================================

The abstract of release 1.0 blocks M1 to M5 and the implant layers over the whole outline of
``rtr_top``, keep-out included, so the SoC cannot place the process monitor in its keep-out nor
reach it. The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which covers
every layer that the block uses with one rectangle the size of the outline, and
``flow/common/abstract.tcl`` then opens M7 on the reserved tracks only.

The run read the routed database of release 1.0 (``6_final.odb``), built again at commit
7c43865. ``flow/common/abstract.tcl`` wrote the abstract from it, equal byte for byte to the one
handed off with signoff-10. ``eco/abstract_keepout.tcl`` then listed
every shape on M1 to M6 in the keep-out and in the channel under it down to the south edge:
wires, vias, supply wires and vias, pins, obstructions, instances and rows. The keep-out held
none on M1 to M5 and no row. The channel counts, as the step printed them::

  Count channel M2 wire 20 shapes of 12 nets or objects
  Count channel M3 wire 15 shapes of 7 nets or objects
  Count channel M4 wire 36 shapes of 23 nets or objects
  Count channel M5 supply 88 shapes of 2 nets or objects
  Count channel M5 wire 83 shapes of 25 nets or objects
  Count keepout M6 supply 516 shapes of 2 nets or objects
  Count keepout M6 wire 488 shapes of 233 nets or objects
  Channel M1 open at x 133.488 to 145.488 um
  Channel M2 closed
  Channel M3 open at x 138.690 to 144.216 um
  Channel M4 closed
  Channel M5 open at x 139.224 to 140.496 um

Every signal shape in the channel lies above y = 109.49 um, within 2.3 um of the keep-out, where
the top's router took nets round its south side. Below that the channel holds only the spine's
M5 supply straps. M6 over the keep-out is taken by the supply straps and the dispatch bus, so the
monitor cannot be reached from above. The M3 stretch, 5.5 um wide, was chosen for the monitor's
signals and supply, and M1, free over the whole channel, is opened as well. The M5 stretch of
1.3 um lies between two of the block's signal wires and was left closed.

The step rewrote the obstructions of M1 to M5 and of the six implant layers as the outline less
the keep-out and those two stretches. A check of its own reads an abstract with the PDK's
technology LEF into OpenROAD, places it at the origin with a 30 x 30 um probe over the keep-out,
and fails where a block shape meets the probe or a stretch, or where the obstructions leave more
open than that. On the abstract of release 1.0::

  FAIL open M3              2 openings, 2 crossings by block shapes {obstruction 0.000 -0.023 ...}
  FAIL covered M3           outline less openings 161515.933 um2, obstructed 163033.630 um2
  FAIL placement            implant layers over the keep-out: LVTN LVTP RVTN RVTP SLVTN SLVTP

and on the new one::

  PASS open M3              2 openings, 0 crossings by block shapes
  PASS covered M3           outline less openings 161515.933 um2, obstructed 161515.933 um2
  PASS placement            implant layers over the keep-out:

A one-block SoC test case then routed four signals from the SoC's south edge, 23.04 um below the
block, to pins on M4 of a 20 x 20 um stand-in for the monitor placed in the keep-out.

=========================================  ===========================  ===========================
Figure                                     Abstract of release 1.0      Keep-out step
=========================================  ===========================  ===========================
Keep-out check, rules failed               11 of 11                     0 of 11
M1 to M5 open over the keep-out            none                         all five
Channel open to the south edge             none                         M1 133.488 to 145.488 um,
                                                                        M3 138.690 to 144.216 um
Global route of the test case, overflow    2,125                        1,878
Detailed route on guides, violations       40 at the fifth pass         0 after four passes
=========================================  ===========================  ===========================

OpenROAD's global router did not find the channel. With either abstract it overflowed and sent
the four nets across the block, and its M3 capacity was the same with the stretch 5.5 um wide as
with the whole 30 um under the keep-out opened, while the keep-out itself added M3 capacity. The
cause was not found. The detailed route was therefore run on guides written by hand, which the
test case keeps, and the SoC may have to guide these nets in the same way. On the new abstract
the four nets ran straight up the M3 stretch (x 139.437 to 142.461 um) and took M4 and M5 only
inside the keep-out::

  PASS net enable     wire from y 235 to 140355
  PASS net count[1]   wire from y 235 to 140859
  PASS violations 0

On the abstract of release 1.0 the detailed router still held 40 violations at its fourth and
fifth passes, where the nets cross the block's obstructions, and then stayed in its last pass for
over 40 minutes until it was stopped. The check therefore stops the router after five passes and
fails at ten minutes, because the new abstract routed clean in its fourth pass and in about three
minutes on one thread. Run so on the abstract of release 1.0, the check failed at its time
limit in the router's second pass, with 46 violations after the first. The picture of the keep-out and
the channel in the integration notes is the one that this check drew.

Not checked: the monitor's supply drop, because the specification gives no current for it; a
placement check of the SoC with the monitor overlapping the block, since the PDK's technology
LEF has no overlap layer; coupling between the SoC's wires in the channel and the block's M2 and
M4 wires under them; and the abstract of the ECO level itself, which depends on the ECO's
database. The routed DEF of the top holds no layer obstructions, although the database keeps
them, so the keep-out is visible in the database and the abstract only.
