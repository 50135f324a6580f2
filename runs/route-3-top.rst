Trial detailed route of the top
===============================

This run took the RTL with the merge deciding its winner a cycle ahead and the functional
constraints with 200 ps on the scan ports. The tree builder was given a buffer distance of 80 um
(``CTS_BUF_DISTANCE``) and the clock routing layers before the tree, so that it prices the
trunks on M6 and M7. The run went past the floor of the global route on purpose (the floors were
set to -1,000 ps on the command line), to try detailed routing, fill, extraction and the GDS
merge on a full database. It is not a candidate for sign-off.

After the tree the top met timing, and on the global routes it did not::

  slow corner after repair: worst setup slack 43.8 ps, TNS 0.0 ps, worst hold slack 5.5 ps
  fast corner after repair: worst setup slack 300.2 ps, TNS 0.0 ps, worst hold slack 2.7 ps
  slow  worst setup slack   -199.4 ps  setup TNS   -22065.2 ps  worst hold slack    +21.5 ps
  fast  worst setup slack   +258.4 ps  setup TNS        0.0 ps  worst hold slack     +3.9 ps
  slow corner: 22751 flops, clock insertion 444.8 to 797.4 ps (mean 721.7), skew 352.6 ps

``core_clk`` paths meet on the global routes (worst +16 ps, ``u_classify.vf_in_range_a``). All
200 failing endpoints are in ``u_regs`` on ``ctl_clk``: ``axil_rdata`` (down to -199 ps) and
the enables of the register file's clock gates. The clock tree is still the main fault. Its
skew fell from about 480 to 353 ps with the shorter trunk segments, and its insertion still
passes 600 ps.

Global routing left 2 gcell edges over capacity (78 before its repair), and detailed routing
took 1 min 26 s and left three shorts on M6::

  Violations left: 3 Short on M6.
  srcs: net:axil_rdata[3] net:VDD   bbox = (277.7490, 282.1760) - (277.8960, 282.2080) on Layer M6
  srcs: net:scan_out[17] net:VDD    bbox = (292.0560, 3.3280) - (292.1390, 3.3600) on Layer M6
  srcs: net:axil_wdata[7] net:VSS   bbox = (292.0560, 279.0400) - (292.3950, 279.0720) on Layer M6

Each is an M7 port pin 1.1 to 1.3 um from the side of a tile, whose wire drops to M6 over the
tile to reach the channel and meets one of the tile's M6 supply wires. Extraction refuses a
layout with shorts, so the final report stopped and no SPEF or GDS was written::

  [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

The footprint now keeps north and south pins 2 um clear of the tiles' sides.

=============================  ==================  ==================
Figure                         After the tree      Global route
=============================  ==================  ==================
Worst setup slack, slow (ps)   +43.8               -199.4
Worst hold slack, fast (ps)    +2.7                +3.9
Flop insertion, slow (ps)      535 (mean)          444.8 to 797.4
Hold buffers                   14,034              +19,919
=============================  ==================  ==================

Stage times on four threads: tree 1 min 44 s, global route 1 min 33 s, detailed route
1 min 26 s. Not run: the final report, the rules, the chain trace and the flat clock check.
